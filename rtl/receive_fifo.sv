// Capture register and FIFO write side of one lane group, on its receive strobe.
module receive_fifo
  import lane_repair_pkg::*;
(
  input  logic                  strobe,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      lanes,
  output logic [7:0][LANES-1:0] entries,
  output logic [3:0]            write_gray
);

  logic [LANES-1:0] capture;
  logic [7:0]       write_select;
  logic [7:0]       entry_clock;
  logic [3:0]       write_binary;
  logic [3:0]       next_binary;

  // CAPTURE REGISTER
  always_ff @(posedge strobe) begin
    capture <= lanes;
  end

  // FIFO ENTRIES
  for (genvar i = 0; i < 8; i++) begin : g_entry
    clock_gate u_clock_gate (
      .clk        (strobe),
      .enable     (reset_n & write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[i])
    );

    logic [LANES-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= capture;
    end

    assign entries[i] = stored;
  end

  // WRITE POINTER
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_binary[b] = ^(write_gray >> b);
    end
  end

  assign next_binary = write_binary + 4'd1;

  // The entry select is decoded from the pointer, so the entry written always matches the
  // pointer that the read side sees, even in a domain that missed its reset.
  assign write_select = 8'd1 << write_binary[2:0];

  always_ff @(posedge strobe) begin
    if (!reset_n) begin
      write_gray <= 4'd0;
    end else begin
      write_gray <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
