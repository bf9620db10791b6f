# view: whirligig_ff.lib
# expect: pin ahb_hsel capacitance: 0.6589 against 0.7589, 0.1 fF over 0.05
# The input capacitance of HSEL 0.1 fF larger
/^    pin("ahb_hsel") {$/,/^    pin(/s/capacitance : 0\.6589;/capacitance : 0.7589;/
