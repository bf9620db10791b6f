# level: whirligig
# expect: used spare drives nothing: spare_3_and2_0/Y
s/ ( spare_3_and2_0 Y )//
