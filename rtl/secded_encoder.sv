// Check bits of one (72,64) SEC-DED codeword.
module secded_encoder
  import secded_pkg::*;
(
  input  logic [DATA_BITS-1:0]  data,
  output logic [CHECK_BITS-1:0] check
);

  localparam logic [CHECK_BITS-1:0][CODE_BITS-1:0] MASK = syndrome_masks();

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      check[j] = ^(data & MASK[j][DATA_BITS-1:0]);
    end
  end

endmodule
