// Event register of one lane group, with the codeword position mapped back to its receive lane.
module receive_event
  import secded_pkg::*;
  import lane_repair_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [7:0]                syndrome,
  input  logic                      uncorrectable,
  input  logic                      slip,
  input  logic [3:0]                fill,
  input  logic                      training_error,
  input  logic [13:0]               map,              // receive map that the beat was read with
  output logic                      event_valid,
  output logic [1:0]                event_type,
  output logic [7:0]                event_syndrome,
  output logic [6:0]                event_position,
  output logic [6:0]                event_lane
);

  localparam logic [1:0] CORRECTED = 2'd0;
  localparam logic [1:0] UNCORRECTABLE = 2'd1;
  localparam logic [1:0] FIFO_SLIP = 2'd2;
  localparam logic [1:0] TRAINING_ERROR = 2'd3;

  logic [CODE_BITS-1:0][1:0] shift;
  logic [6:0] position;
  logic [1:0] lane_shift;
  logic [6:0] lane;

  // PHYSICAL LANE
  // The shift is picked by the syndrome directly, beside the position, to keep the add last.
  always_comb begin
    for (int c = 0; c < CODE_BITS; c++) begin
      shift[c] = receive_shift(map, c);
    end
  end

  always_comb begin
    position = 7'd0;
    lane_shift = 2'd0;
    for (int c = 0; c < CODE_BITS; c++) begin
      if (syndrome == column(c)) begin
        position = position | 7'(c);
        lane_shift = lane_shift | shift[c];
      end
    end
  end

  assign lane = position + {5'd0, lane_shift};

  // EVENT REGISTER
  // A training error or slip takes the cycle ahead of a decode event.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
      event_type <= 2'd0;
      event_syndrome <= 8'd0;
      event_position <= 7'd0;
      event_lane <= 7'd0;
    end else if (training_error) begin
      event_valid <= 1'b1;
      event_type <= TRAINING_ERROR;
      event_syndrome <= 8'd0;
      event_position <= 7'd0;
      event_lane <= 7'd0;
    end else if (slip) begin
      event_valid <= 1'b1;
      event_type <= FIFO_SLIP;
      event_syndrome <= {4'd0, fill};
      event_position <= 7'd0;
      event_lane <= 7'd0;
    end else if (uncorrectable) begin
      event_valid <= 1'b1;
      event_type <= UNCORRECTABLE;
      event_syndrome <= syndrome;
      event_position <= 7'd0;
      event_lane <= 7'd0;
    end else begin
      event_valid <= syndrome != 8'd0;
      event_type <= CORRECTED;
      event_syndrome <= syndrome;
      event_position <= position;
      event_lane <= lane;
    end
  end

endmodule
