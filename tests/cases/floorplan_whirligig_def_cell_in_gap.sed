# expect: cells in the gap between u_channel_0 and u_channel_1
s/^\(    - u_register_bridge\.abandoned\$_SDFFE_PP0P_ [^ ]* + PLACED ( \)[0-9]* [0-9]* )/\120000 47000 )/
