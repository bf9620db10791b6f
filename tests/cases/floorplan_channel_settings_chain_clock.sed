# expect: scan chain 4 runs on tsv_rx_strb[0], settings give core_clk
s/^  4 tsv_rx_strb\[0\]/  4 core_clk/
