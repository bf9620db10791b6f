# An AHB address budget that leaves no time for the decode, beside the unused ahb_htrans[0]
# expect: func|SS|ahb inputs|
set_input_delay -clock hclk -max 3900 [get_ports {ahb_haddr[8]}]
