# EQUIVALENCE
EQUIVALENCE_WALL_S = 900
equivalence_comma := ,
quoted_list = $(subst ' ','$(equivalence_comma) ',$(patsubst %,'%',$(strip $(1))))

# The RTL ties the scan outputs off while the stitched chains drive them, so they are taken off
# both sides, and scan_en is held at 0. eqcheck refuses a path through a symbolic link and inputs
# in its own folder, so it runs in the real folder with its inputs one folder below.
# Arguments: level, netlist, folder, clock ports.
define prove_equivalent
	rm -rf $(3) && mkdir -p $(3)/inputs
	gatesyn ref --top $(1) $(foreach lib,$(LAYOUT_LIBS),--lib $(lib)) --remove-port scan_out \
		--findings $(3)/inputs/findings.txt -o $(3)/inputs/reference.v $($(1)_rtl) > $(3)/reference.log 2>&1
	sed -e '1,/;/{/^ *scan_out,$$/d;}' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
		$(2) > $(3)/inputs/netlist.v
	! grep -q -E '^ *(output .*scan_out;|scan_out[,)])' $(3)/inputs/netlist.v
	cp -r $(dir $(2))stages $(3)/inputs/stages
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(call quoted_list,$(LAYOUT_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call quoted_list,$(4))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(3)/job.yaml
	cd $$(realpath $(3)) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		tail -n 5 eqcheck.log; echo "equivalence exit $$status"; test $$status -eq 0
endef
