# expect: not the port buffer column's
s/^\(    - u_channel_0 channel + FIXED ( \)6048 \(1152 ) N ;\)/\1864 \2/
