# level: whirligig
# expect: spare output connected: spare_3_nor2_0/Y drives metal_0_free
s/^    - metal_0_free /&( spare_3_nor2_0 Y ) /
