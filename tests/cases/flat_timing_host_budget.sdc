# A host read budget that leaves no time for the path to the pin
set_output_delay -clock core_clk -max 900 [get_ports {host_rd_data[7]}]
