# view: whirligig.lef
# expect: whirligig.lef: 1 differences, first: obstruction only in A: M7 RECT 0 0 167.184 190.08
# The top's M7 blockage left out of the abstract
/^  OBS$/,/^  END$/{/^    LAYER M7 ;$/{N;d}}
