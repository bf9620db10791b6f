// Transmit repair shifter, transmit flops and forwarded clock of one lane group.
module transmit_lanes
  import secded_pkg::*;
  import lane_repair_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [13:0]          map,
  input  logic [CODE_BITS-1:0] codeword,
  output logic [LANES-1:0]     lanes,
  output logic                 forwarded_clock
);

  logic [LANES-1:0][1:0] shift;
  logic [CODE_BITS+3:0]  padded;
  logic [LANES-1:0]      steered;

  // LANE SELECTS
  // The map is static while beats flow, so the selects are computed a cycle ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        shift[p] <= transmit_shift(map, p);
      end
    end
  end

  // SHIFTER
  assign padded = {2'b00, codeword, 2'b00};

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      case (shift[p])
        2'd0:    steered[p] = padded[p+2];
        2'd1:    steered[p] = padded[p+1];
        2'd2:    steered[p] = padded[p];
        default: steered[p] = 1'b0;
      endcase
    end
  end

  // TRANSMIT FLOPS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lanes <= '0;
    end else begin
      lanes <= steered;
    end
  end

  // FORWARDED CLOCK
  clock_forward u_clock_forward (
    .clk          (clk),
    .forwarded_clk(forwarded_clock)
  );

endmodule
