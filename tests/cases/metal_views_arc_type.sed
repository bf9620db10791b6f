# view: whirligig_tt.lib
# expect: whirligig_tt.lib: 1 arcs only in A, 1 only in B, 0 values outside tolerance, 0 other differences, first: ahb_hsel hold_rising from hclk
# The hold check of HSEL written against the falling edge of hclk
/^    pin("ahb_hsel") {$/,/^    pin(/s/timing_type : hold_rising;/timing_type : hold_falling;/
