# file: rtl/receive_control.sv
# expect: host_rd_valid unknown after reset
/^      host_rd_valid <= 1'b0;$/d
