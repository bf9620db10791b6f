# run: whirligig_0.833
# role: --passes
# expect: cases found no start
/^write sweep ran on/i\
MISMATCH at 96534236 ps cycle 115887: write sweep finds no start for a four-units write at delay 1 in unit 1 on 4 slot grids
