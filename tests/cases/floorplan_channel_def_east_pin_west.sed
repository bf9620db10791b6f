# expect: pin cfg_rx_enable is on the west edge
/^    - cfg_rx_enable + NET/,/PLACED/s/PLACED ( [0-9]* /PLACED ( 35 /
