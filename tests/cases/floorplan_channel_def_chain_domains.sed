# expect: mixes clock domains
s/( core_reset_n\$_DFF_P_ SI )/( SWAPPED SI )/
s/( g_receive\\\[0\\\]\.u_receive_fifo\.capture\\\[0\\\]\$_DFF_P_ SI )/( core_reset_n$_DFF_P_ SI )/
s/( SWAPPED SI )/( g_receive\\[0\\].u_receive_fifo.capture\\[0\\]$_DFF_P_ SI )/
