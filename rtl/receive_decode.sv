// Syndrome, decode and correction of one lane group's codeword, the C2 stage.
module receive_decode
  import secded_pkg::*;
(
  input  logic                 clk,
  input  logic                 squash,
  input  logic [CODE_BITS-1:0] codeword,
  output logic [DATA_BITS-1:0] data,
  output logic                 uncorrectable,
  output logic [7:0]           syndrome
);

  localparam logic [CHECK_BITS-1:0][CODE_BITS-1:0] MASK = syndrome_masks();

  logic [7:0]           syndrome_next;
  logic [7:0]           syndrome_next_n;
  logic [15:0]          low_term;
  logic [15:0]          high_term;
  logic [CODE_BITS-1:0] flip;
  logic                 any_flip;
  logic                 nonzero;

  // SYNDROME
  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      syndrome_next[j] = ^(codeword & MASK[j]);
    end
  end

  assign syndrome_next_n = ~syndrome_next;

  // NIBBLE TERMS
  // Every position's 8-input AND is split into two 4-input halves shared between positions, so each syndrome polarity drives 8 gates instead of up to 72.
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      logic [3:0] low_literal;
      logic [3:0] high_literal;
      for (int b = 0; b < 4; b++) begin
        low_literal[b] = n[b] ? syndrome_next[b] : syndrome_next_n[b];
        high_literal[b] = n[b] ? syndrome_next[b+4] : syndrome_next_n[b+4];
      end
      low_term[n] = (low_literal[0] & low_literal[1]) & (low_literal[2] & low_literal[3]);
      high_term[n] = (high_literal[0] & high_literal[1]) & (high_literal[2] & high_literal[3]);
    end
  end

  // POSITION DECODE
  always_comb begin
    for (int c = 0; c < CODE_BITS; c++) begin
      logic [7:0] value;
      value = column(c);
      flip[c] = low_term[value[3:0]] & high_term[value[7:4]];
    end
  end

  assign any_flip = |flip;
  assign nonzero = |syndrome_next;

  // C2 REGISTER
  // No reset here, to keep the gate out of the correction cycle. C1 is reset to zero, so these flops hold zero from the second reset cycle on.
  // A squashed beat, read from an entry that was not seen written, leaves zero data and no event.
  always_ff @(posedge clk) begin
    data <= (codeword[DATA_BITS-1:0] ^ flip[DATA_BITS-1:0]) & {DATA_BITS{!squash}};
    uncorrectable <= nonzero & !any_flip & !squash;
    syndrome <= syndrome_next & {8{!squash}};
  end

endmodule
