# expect: chain 0 does not shift
s/\.A(scan_in\[0\]),/.A(1'b0),/
