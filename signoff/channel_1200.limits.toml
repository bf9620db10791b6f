# Whirligig-ECC channel partition, 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                      # ceiling: twice a channel's estimate of 21,000

[limits]
ir_drop_pct = 1.0                  # 3% per rail shared out: 1% here, 2% at the top

[routing]
top_layer = "M6"

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833                  # core_clk, rx_strb_N and tx_fclk_N at 1.2 GHz
uncertainty_ns = [0.008, 0.028]

# GOALS
[[goal]]
figure = "bench_link_gbps"         # lowest sustained throughput of either direction
min = 153.6

[[goal]]
figure = "die_area_um2"            # outline of release 1.4: 96.768 x 45.36 um
min = 4380.0
max = 4400.0
