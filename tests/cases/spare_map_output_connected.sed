# level: channel
# expect: spare_0_inv_0/Y drives spare_0_low
s/^\( *- spare_0_low \)/\1( spare_0_inv_0 Y ) /
