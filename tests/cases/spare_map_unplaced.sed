# level: channel
# expect: spare not placed: spare_0_flop_0
/^ *- spare_0_flop_0 /s/+ PLACED ( -*[0-9]* -*[0-9]* ) [A-Z]* ;/+ UNPLACED ;/
