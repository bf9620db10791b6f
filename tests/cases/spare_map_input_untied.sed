# level: channel
# expect: spare_0_nand2_0/B is on no net
s/ ( spare_0_nand2_0 B )//
