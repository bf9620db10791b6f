# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_1200/whirligig_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whirligig_shift.sdc"]

# TIMING
[timing]
depth_derates = "the channel's setup and hold arcs already carry its 5% derates, and its views hold no credit for the clock path that a forwarded clock shares with its lanes, so its instances take no second derate at the top; its delay arcs are written underated and read about 5% short, and flat timing of the whole block (make check-flat-timing), which derates every cell once, stands in for them"

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.3332]           # idle in func: the shift budget's 40% of the period
output_ns = [0.0, 0.3332]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.request*"]
reason = "four-phase request of the register bridge, from hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_bridge.acknowledge*"]
reason = "four-phase acknowledge of the register bridge, from core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_registers.irq_request*"]
reason = "interrupt condition, computed on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address*", "u_ahb_slave.request_write*", "u_register_bridge.write_data*"]
reason = "address, direction and write data, held by the hclk side from its request on, an hclk reset included, and captured only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_register_bridge.result_*"]
reason = "read data and error status, which change only while the acknowledge is low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn"]
reason = "reset ports, asserted asynchronously, each into its own reset synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] tells a sequential transfer from a non-sequential one, and the slave serves both alike"
