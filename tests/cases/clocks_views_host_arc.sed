# view: whirligig_ss.lib
# outcome: fail
# expect: host_rd_data[100] rising_edge from core_clk sdf_cond 1'b1, cell_rise at (0, 0.4168): 328.45 against 331.45, 3 ps over 2
# One host read data arc 3 ps later at its table's first point, inside 1% of the value but outside the bound
/^    pin("host_rd_data\[100\]") {$/,/^    pin(/s/values("328\.45,337\.69,/values("331.45,337.69,/
