# A receive lane pin moved by one track
# expect: PIN tsv_rx_data[0] shapes differ
/PIN tsv_rx_data\[0\]$/,/END tsv_rx_data\[0\]$/s/RECT  0 6.272 0.07 6.304 ;/RECT  0 6.352 0.07 6.384 ;/
