# expect: 20 um between channels 2 and 3
/^ *- u_channel_3 channel /s/( \([0-9]*\) \([0-9]*\) )/( \1 163424 )/
