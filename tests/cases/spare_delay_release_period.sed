# The channel's table timed with the release's func constraints
# expect: differs from the run's
s/^core_clk period ps\t.*/core_clk period ps\t941.0/
