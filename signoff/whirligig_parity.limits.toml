# Whirligig-ECC top level, SRAM parity derivative at the 1.2 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 31000                      # ceiling: twice the derivative top's own estimate of 15,500

[limits]
ir_drop_pct = 2.0                  # 3% per rail shared out: 2% here, 1% inside a channel

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_256x34 = 2.4, fakeram7_256x32 = 2.3 }  # 2 mW for a 256x32 at 1.0625 GHz, by width and clock

# CLOCKS
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.833                  # core_clk, rx_strb_N and tx_fclk_N at 1.2 GHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "tsv_rx_data*"
modes = ["func"]
input_ns = [0.230, 0.603]          # valid 230 ps either side of the strobe edge at the pins
against = "pin"

[[timing.port]]
name = "tsv_rx_data*"
modes = ["shift"]
input_ns = [0.230, 9.770]          # the stack keeps the same window around its strobe at 100 MHz
against = "pin"

[[timing.port]]
name = "tsv_tx_data*"
modes = ["func"]
output_ns = [0.045, -0.045]        # within 45 ps of the forwarded clock's edge at the pins
against = "pin"

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_link_gbps"         # lowest sustained throughput of any channel and direction
min = 153.6

