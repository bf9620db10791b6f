# run: whirligig_no_hold_0.833
# role: --sweep-fails
# expect: cases found no start
s/^\(MISMATCH at [0-9]* ps cycle [0-9]*\): write sweep .*/\1: write sweep finds no start for a plain write at delay 1 in unit 0 on 4 slot grids/
