# A flat timing session that ran with the release's func constraints
# log: flat_timing/func_SS.log
# expect: |941.0|FAIL
s/^core_clk period [0-9.]* ps$/core_clk period 941.0 ps/
