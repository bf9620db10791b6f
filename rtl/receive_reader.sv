// Read side of one lane group's FIFO: pointer crossing, read pointer, fill and the C1 stage.
module receive_reader
  import secded_pkg::*;
  import lane_repair_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [7:0][LANES-1:0]     entries,
  input  logic [3:0]                write_gray,
  input  logic                      strobe_reset_n,
  input  logic [13:0]               map,
  input  logic                      start,
  input  logic                      read_enable,
  input  logic                      hold,
  input  logic                      load_fill,
  output logic                      released,
  output logic                      has_entry,
  output logic [3:0]                difference,   // synchronized write pointer less read pointer
  output logic [3:0]                fill,
  output logic [CODE_BITS-1:0]      codeword,
  output logic [13:0]               beat_map      // receive map of the beat that C2 holds
);

  logic [3:0]           write_gray_sync;
  logic [3:0]           write_pointer;
  logic [3:0]           write_gray_last;
  logic [1:0]           advances;
  logic [3:0]           read_pointer;
  logic [7:0]           read_select;
  logic [LANES-1:0]     fifo_word;
  logic [13:0]          shift_map;
  logic [13:0]          codeword_map;
  logic [CODE_BITS-1:0][1:0] shift;
  logic [CODE_BITS-1:0] unshifted;

  // CROSSINGS
  synchronizer #(
    .WIDTH(4)
  ) u_pointer_sync (
    .clk(clk),
    .d  (write_gray),
    .q  (write_gray_sync)
  );

  synchronizer u_reset_sync (
    .clk(clk),
    .d  (strobe_reset_n),
    .q  (released)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_pointer[b] = ^(write_gray_sync >> b);
    end
  end

  // RUNNING STROBE
  // The group counts as writing only once its pointer has been seen to advance twice since
  // release. A strobe that was stopped through the reset leaves its domain's flops as they
  // were, and this keeps their old pointer and entries away from the read side.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_gray_last <= 4'd0;
      advances <= 2'd0;
    end else begin
      write_gray_last <= write_gray_sync;
      if (!released) begin
        advances <= 2'd0;
      end else if ((write_gray_sync != write_gray_last) && !advances[1]) begin
        advances <= advances + 2'd1;
      end
    end
  end

  assign has_entry = advances[1];

  // READ POINTER
  // The pointer loads the synchronized write pointer at the start, so the next edge reads the
  // entry that this edge makes visible, which is the newest one by then. If the strobe has stopped
  // the entry is not seen written one edge after it is read, and the difference then shows a slip.
  assign difference = write_pointer - read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= 4'd0;
      read_select <= 8'd1;
      fill <= 4'd0;
    end else begin
      if (start) begin
        read_pointer <= write_pointer;
        read_select <= 8'd1 << write_pointer[2:0];
      end else if (read_enable & !hold) begin
        read_pointer <= read_pointer + 4'd1;
        read_select <= {read_select[6:0], read_select[7]};
      end
      fill <= load_fill ? difference : 4'd0;
    end
  end

  // RECEIVE MAP
  // The map is registered once and decoded into shifts in C1. Each beat takes the map that it was
  // read with along to C3, where its event names the lane.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift_map <= '1;
      codeword_map <= '1;
      beat_map <= '1;
    end else begin
      shift_map <= map;
      codeword_map <= shift_map;
      beat_map <= codeword_map;
    end
  end

  always_comb begin
    for (int c = 0; c < CODE_BITS; c++) begin
      shift[c] = receive_shift(shift_map, c);
    end
  end

  // C1 FIFO READ AND UNSHIFT
  // The entry is selected by the core-side pointer alone. It is read no earlier than the edge at which the synchronized write pointer shows it written, or else the slip check forces the beat to zero in C2.
  always_comb begin
    fifo_word = '0;
    for (int i = 0; i < 8; i++) begin
      fifo_word = fifo_word | (entries[i] & {LANES{read_select[i]}});
    end
  end

  always_comb begin
    for (int c = 0; c < CODE_BITS; c++) begin
      case (shift[c])
        2'd0:    unshifted[c] = fifo_word[c];
        2'd1:    unshifted[c] = fifo_word[c+1];
        default: unshifted[c] = fifo_word[c+2];
      endcase
    end
  end

  // Cycles without a beat load zeros, so C2 delivers zero data and no event.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      codeword <= '0;
    end else begin
      codeword <= read_enable ? unshifted : '0;
    end
  end

endmodule
