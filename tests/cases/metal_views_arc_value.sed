# view: whirligig_ss.lib
# expect: ahb_hreadyout rising_edge from hclk sdf_cond 1'b1, cell_rise at (0, 0.1482): 134.87 against 139.87, 5 ps over 1.35
# The early clock-to-output delay of HREADYOUT 5 ps longer at the table's first point
/^    pin("ahb_hreadyout") {$/,/^    pin(/s/values("134\.87,146\.54,/values("139.87,146.54,/
