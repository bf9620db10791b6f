// Interrupt output, synchronized from core_clk into hclk and registered at the port.
module irq_output (
  input  logic hclk,
  input  logic reset_n,
  input  logic irq_request,
  output logic irq
);

  logic irq_synchronized;

  synchronizer #(
    .WIDTH(1)
  ) u_synchronizer (
    .clk(hclk),
    .d(irq_request),
    .q(irq_synchronized)
  );

  always_ff @(posedge hclk) begin
    if (!reset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synchronized;
    end
  end

endmodule
