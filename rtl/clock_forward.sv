// Forwarding cell that sends core_clk inverted with the transmit lanes.
module clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  INVx2_ASAP7_75t_R u_cell (
    .A(clk),
    .Y(forwarded_clk)
  );

endmodule
