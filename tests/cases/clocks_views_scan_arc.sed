# view: whirligig_ss.lib
# outcome: pass
# expect: given, beyond tolerance: scan_out[0] rising_edge from core_clk sdf_cond 1'b1, cell_rise at (0, 9.4505): 367.25 against 377.25, 10 ps over 3.67
# One scan output arc 10 ps later at its table's first point, given and not bounded
/^    pin("scan_out\[0\]") {$/,/^    pin(/s/values("367\.25,401\.19,/values("377.25,401.19,/
