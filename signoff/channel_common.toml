# MODES
[[mode]]
name = "func"
sdc = ["constraints/channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.475]            # the top's 420 ps plus its port buffer and wire to this pin
output_ns = [0.0, 0.475]

[[timing.port]]
name = "tsv_rx_data*"
modes = ["func"]
input_ns = [0.220, 0.722]          # the top's 230 and 712 ps, each moved 10 ps out for buffer mismatch
against = "pin"

[[timing.port]]
name = "tsv_tx_data*"
modes = ["func"]
output_ns = [0.035, -0.035]        # the top's 45 ps, less 10 ps of buffer mismatch
against = "pin"

[[timing.port]]
name = ["core_rst_n", "cfg_*", "event_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.4705]           # registered on both sides, half the period each
output_ns = [0.0, 0.4705]

[[timing.port]]
name = "tsv_rx_data*"
modes = ["shift"]
input_ns = [0.220, 9.780]          # the stack's window at the top's pins, 10 ps held for the top as in func
against = "pin"

[[timing.port]]
name = ["host_*", "tsv_tx_data*"]
modes = ["shift"]
input_ns = [0.0, 4.055]
output_ns = [0.0, 4.055]

[[timing.port]]
name = ["core_rst_n", "cfg_*", "event_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS OF THE TOP'S BENCH
[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_receive*.u_receive_fifo.write_gray*"]
reason = "Gray-coded FIFO write pointer of each strobe domain"

[[crossing]]
scheme = "synchroniser"
from = ["g_receive*.u_strobe_reset.rst_n_sync*"]
reason = "reset state of each strobe domain, which keeps the read side idle until the domain is released"

[[crossing]]
scheme = "qualified"
from = ["g_receive*.u_receive_fifo.g_entry*"]
reason = "FIFO words, read no earlier than the edge at which the synchronized write pointer shows them written, or else forced to zero in C2 by the slip check"

[[crossing]]
scheme = "reset"
from = ["core_reset_n*"]
reason = "the registered core reset enters each strobe domain through its reset synchronizer"
