// Event log RAM of one channel, 256 words of 64 bits.
module log_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // CLOCK GATE
  // The macro draws clock power on every edge, selected or not, so its clock runs only on
  // cycles with ce_in high.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce_in),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk(gated_clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
