# The top's derates that keep the global derate off the channel's views, which write_sdc leaves out
# expect: does not time the layout as its sources do
/^set_timing_derate -cell_delay -\(early\|late\) 1.0 \[get_lib_cells \*\/channel\]$/d
