# expect: west pin 0 from the south is tsv_tx_data[1]
s/^    - tsv_tx_data\[0\] + NET tsv_tx_data\[0\] /    - SWAPPED + NET SWAPPED /
s/^    - tsv_tx_data\[1\] + NET tsv_tx_data\[1\] /    - tsv_tx_data[0] + NET tsv_tx_data[0] /
s/^    - SWAPPED + NET SWAPPED /    - tsv_tx_data[1] + NET tsv_tx_data[1] /
