# view: whirligig.lef
# expect: whirligig.lef: 2 differences, first: pin ahb_haddr[0] shape only in A: M6 RECT 167.115 91.008 167.184 91.04
# One AHB address pin moved half a track along the east edge
/^  PIN ahb_haddr\[0\]$/,/^  END ahb_haddr\[0\]$/s/RECT  167.115 91.008 167.184 91.04 ;/RECT  167.115 91.072 167.184 91.104 ;/
