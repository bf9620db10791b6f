// Start, stop and training of a channel's receive stream.
module receive_control (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            rx_enable,
  input  logic            rx_train,
  input  logic [1:0]      released,
  input  logic [1:0]      has_entry,
  input  logic [1:0][3:0] difference,
  input  logic [127:0]    host_rd_data,
  output logic            host_rd_valid,
  output logic            start,
  output logic            read_enable,
  output logic            load_fill,
  output logic            squash,
  output logic [1:0]      hold,
  output logic [1:0]      slip,
  output logic [1:0]      training_error,
  output logic            running,
  output logic            trained,
  output logic [1:0]      offset
);

  localparam logic [63:0] TRAINING_PATTERN = 64'hC3A5_5A3C_0FF0_96E1;

  logic       halted;
  logic [1:0] slipping;
  logic       beat_valid;
  logic       stop;
  logic       rx_train_last;
  logic       rearm;
  logic       waiting;
  logic       first;
  logic [1:0] match;
  logic       can_align;
  logic       trained_next;
  logic [1:0] offset_next;
  logic       waiting_next;
  logic       first_next;
  logic [1:0] hold_next;

  // START AND STOP
  // A slip is seen on the live difference, one edge after the entry was read, while that beat is
  // still in C1. It is squashed on its way through C2, so no beat from an entry that was not seen
  // written reaches the host, and the slip event takes its place in C3.
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      slipping[g] = running & (difference[g] > 4'd4);
    end
  end

  assign squash = |slipping;
  assign start = !running & rx_enable & !halted & (&released) & (&has_entry);
  assign stop = !rx_enable | squash | (|training_error);
  assign read_enable = running & !stop;
  assign load_fill = read_enable | squash;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      halted <= 1'b0;
      slip <= 2'b00;
      beat_valid <= 1'b0;
      host_rd_valid <= 1'b0;
    end else begin
      running <= start | read_enable;
      halted <= rx_enable & (halted | squash | (|training_error));
      slip <= slipping & ~training_error;
      beat_valid <= read_enable;
      host_rd_valid <= beat_valid & !squash;
    end
  end

  // TRAINING MATCH
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      match[g] = host_rd_valid & (host_rd_data[64*g +: 64] == TRAINING_PATTERN);
    end
  end

  assign rearm = rx_train & !rx_train_last;

  // TRAINING WINDOW
  // The group that matched first is a beat ahead, so it holds its read pointer for one cycle.
  assign can_align = match[!first] & !offset[first];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      training_error[g] = waiting & running & (first == g[0]) & !can_align;
    end
  end

  always_comb begin
    trained_next = trained;
    offset_next = offset;
    waiting_next = 1'b0;
    first_next = first;
    hold_next = 2'b00;
    if (start) begin
      trained_next = 1'b0;
      offset_next = 2'b00;
    end else if (rearm) begin
      trained_next = 1'b0;
    end else if (waiting) begin
      if (running && can_align) begin
        trained_next = 1'b1;
        offset_next[first] = 1'b1;
        hold_next[first] = 1'b1;
      end
    end else if (running && rx_train && !trained) begin
      if (match[0] && match[1]) begin
        trained_next = 1'b1;
      end else if (match[0] || match[1]) begin
        waiting_next = 1'b1;
        first_next = match[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_train_last <= 1'b0;
      trained <= 1'b0;
      offset <= 2'b00;
      waiting <= 1'b0;
      first <= 1'b0;
      hold <= 2'b00;
    end else begin
      rx_train_last <= rx_train;
      trained <= trained_next;
      offset <= offset_next;
      waiting <= waiting_next;
      first <= first_next;
      hold <= hold_next;
    end
  end

endmodule
