# SIMULATION
# The simulator runs in four states from X and exits 1 on $error. Netlists run without the cell
# models' specify blocks. Arguments: files, top, log, further options.
simulate = poppy sim --threads $(THREADS) --build-threads $(THREADS) $(4) $(1) --top $(2) > $(3) 2>&1
simulate_netlist = poppy sim --threads $(THREADS) --build-threads $(THREADS) -nospecify $(4) $(1) --top $(2) > $(3) 2>&1
