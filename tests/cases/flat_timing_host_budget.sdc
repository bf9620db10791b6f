# A host read budget that leaves no time for the path to the pin
# expect: func|SS|host outputs|
set_output_delay -clock core_clk -max 900 [get_ports {host_rd_data[7]}]
