# level: channel
# expect: cluster 0 holds 1 XOR2x1 SL, 2 expected
s/^\( *- spare_0_xor2_slvt_0 \)XOR2x1_ASAP7_75t_SL /\1XOR2x1_ASAP7_75t_R /
