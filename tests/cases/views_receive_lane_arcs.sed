# One receive lane of the top's SS view without its setup and hold arcs
# view: whirligig/whirligig_ss.lib
# expect: whirligig/whirligig_ss.lib: 1 of 1192 tsv ports have no arc: tsv_rx_data[5]
/pin("tsv_rx_data\[5\]")/,/^    pin(/s/timing() {/internal_power() {/
