# level: whirligig
# expect: used spare input left tied or open: spare_3_aoi22_0/B1 is on spare_3_low
s/ ( spare_3_aoi22_0 B1 )//
s/^    - spare_3_low /&( spare_3_aoi22_0 B1 ) /
