# level: whirligig
# expect: spare west of the channels' east edge
/^ *- spare_0_tielo /s/PLACED ( -*[0-9]* /PLACED ( 1998 /
