# expect: ends on the synchronizer first stage
s/\(( g_receive\\\[0\\\]\.u_receive_reader\.u_pointer_sync\.first_stage\\\[0\\\]\$_DFF_P_ QN )\) ( [^ ]* SI )/\1 ( PIN scan_out[0] )/
