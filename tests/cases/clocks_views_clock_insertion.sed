# view: whirligig_ff.lib
# outcome: pass
# expect: other, beyond tolerance: core_clk max_clock_tree_path positive_unate, cell_rise at (0): 162.57 against 152.57, 10 ps over 1.63
# The latest core_clk insertion 10 ps earlier at every point, as the SRAM pins' earlier clock can make it
/^    pin("core_clk") {$/,/^    pin(/{/timing_type : max_clock_tree_path;/,/}/s/values("162\.57,163\.32,163\.95,164\.91,166\.36,168\.26,170\.26,171\.5")/values("152.57,153.32,153.95,154.91,156.36,158.26,160.26,161.5")/}
