# One receive lane of group 5 arriving 90 ps after its neighbours
# expect: SS|5|
set_input_delay -clock rx_strb_5 -max 802 [get_ports {tsv_rx_data[400]}]
