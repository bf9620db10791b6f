# view: whirligig_shift_tt.lib
# outcome: pass
# expect: given, beyond tolerance: host_wr_data[7] hold_rising from core_clk, rise_constraint at (0, 0): 71.11 against 81.11, 10 ps over 0.711
# A host write data hold check in shift 10 ps longer at its table's first point, given with its view
/^    pin("host_wr_data\[7\]") {$/,/^    pin(/s/values("71\.11,69\.37,/values("81.11,69.37,/
