// Forwarding cell that sends core_clk inverted with the transmit lanes.
module clock_forward (
  input  logic clk,
  output logic forwarded_clk
);

  logic inverted;

  INVx2_ASAP7_75t_R u_invert (
    .A(clk),
    .Y(inverted)
  );

  // Matched delay: stands in for the transmit flop's clock-to-output, so the
  // forwarded edge leaves the pin with the data. The layout may resize it.
  BUFx2_ASAP7_75t_R u_delay (
    .A(inverted),
    .Y(forwarded_clk)
  );

endmodule
