# view: whirligig_shift_ss.lib
# expect: whirligig_shift_ss.lib: unparsed in B (pin ahb_hsel: group internal_power)
# A group that the comparison does not read, on HSEL
/^    pin("ahb_hsel") {$/,/^    pin(/s/timing() {/internal_power() {/
