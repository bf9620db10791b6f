// Event log writer that queues four entries and writes one a cycle into a ring of 256 words.
module log_writer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clearing,
  input  logic [7:0]  clear_address,

  // ENTRIES
  input  logic        entry_valid,
  input  logic [63:0] entry,
  output logic [15:0] drops,
  input  logic        drops_clear,
  output logic [7:0]  pointer,

  // AHB
  input  logic        ahb_request,
  input  logic        ahb_write,
  input  logic [7:0]  ahb_index,
  input  logic        ahb_half,
  output logic        ahb_done,
  output logic [31:0] ahb_read_data,

  // RAM
  output logic        ram_enable,
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_write_data,
  input  logic [63:0] ram_read_data
);

  logic [3:0][63:0] queue;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;

  logic             ahb_taken;
  logic             ahb_read_wait;
  logic             ahb_read;
  logic             push;
  logic             pop;
  logic             drop;

  // ARBITRATION
  assign ahb_read = ahb_request && !ahb_taken && !ahb_write;
  assign push = entry_valid && !clearing && count != 3'd4;
  assign drop = entry_valid && !push;
  assign pop = count != 3'd0 && !ahb_read;

  // RAM PORT
  // The queue is empty and reset while clearing, so its head supplies the zero words of the clear.
  always_comb begin
    ram_write_data = queue[read_pointer];
    if (clearing) begin
      ram_enable = 1'b1;
      ram_write_enable = 1'b1;
      ram_address = clear_address;
    end else if (ahb_read) begin
      ram_enable = 1'b1;
      ram_write_enable = 1'b0;
      ram_address = ahb_index;
    end else begin
      ram_enable = pop;
      ram_write_enable = pop;
      ram_address = pointer;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pointer <= '0;
    end else begin
      if (push) begin
        queue[write_pointer] <= entry;
        write_pointer <= write_pointer + 2'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        pointer <= pointer + 8'd1;
      end

      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // DROPS
  drop_counter u_drop_counter (
    .clk(clk),
    .reset_n(reset_n),
    .clear(drops_clear),
    .increment({1'b0, drop}),
    .count(drops)
  );

  // AHB READ
  // A write to the log window is read-only and ends at once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ahb_taken <= 1'b0;
      ahb_read_wait <= 1'b0;
    end else begin
      ahb_read_wait <= ahb_read;
      if (!ahb_request) begin
        ahb_taken <= 1'b0;
      end else if (!ahb_taken) begin
        ahb_taken <= 1'b1;
      end
    end
  end

  assign ahb_done = ahb_read_wait || (ahb_request && !ahb_taken && ahb_write);
  assign ahb_read_data = ahb_half ? ram_read_data[63:32] : ram_read_data[31:0];

endmodule
