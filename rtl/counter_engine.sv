// Leaky-bucket lane counters, updated by one read-modify-write every two cycles on a single-port RAM.
module counter_engine (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clearing,
  input  logic [7:0]  clear_address,
  input  logic [11:0] epoch,
  input  logic [15:0] threshold,

  // CORRECTED EVENTS
  input  logic [1:0]  event_valid,
  input  logic [13:0] event_lane,           // 7 bits per group
  input  logic [13:0] event_position,       // 7 bits per group
  output logic [15:0] drops,
  input  logic        drops_clear,

  // AHB
  input  logic        ahb_request,
  input  logic        ahb_write,
  input  logic [7:0]  ahb_index,
  input  logic [31:0] ahb_write_data,
  output logic        ahb_done,
  output logic [31:0] ahb_read_data,

  // REPAIR REQUEST
  output logic        repair_valid,
  output logic [14:0] repair_entry,         // group, lane, position
  input  logic        repair_accept,
  input  logic        repair_refuse,

  // RAM
  output logic        ram_enable,
  output logic        ram_write_enable,
  output logic [7:0]  ram_address,
  output logic [31:0] ram_write_data,
  input  logic [31:0] ram_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    EVENT,
    REFRESH,
    MARK,
    AHB_READ,
    AHB_WRITE
  } operation_t;

  typedef enum logic [1:0] {
    NO_REQUEST,
    OFFERED,
    MARK_WAITING,
    MARKING
  } repair_state_t;

  // EVENT QUEUE
  logic [7:0][14:0] queue;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       space;
  logic [1:0]       offered;
  logic [1:0]       accepted;
  logic [14:0]      first_event;
  logic             first_group;
  logic             favor_group1;
  logic             pop;

  // SLOTS
  logic             read_cycle;
  logic             issue;
  logic [2:0]       slot;
  logic             refresh_due;
  logic             refresh_now;
  logic [7:0]       refresh_address;
  logic             ahb_taken;
  logic             ahb_waiting;
  logic             update_in_flight;
  logic             ahb_held;
  logic             ahb_go;

  // PIPELINE
  operation_t       a_operation;
  logic [7:0]       a_address;
  logic [6:0]       a_position;
  operation_t       c_operation;
  logic [7:0]       c_address;
  logic [6:0]       c_position;
  logic [28:0]      read_word;
  operation_t       w_operation;
  logic [7:0]       w_address;
  logic [6:0]       w_position;
  logic [28:0]      write_word;

  // ARITHMETIC
  logic             w_writes;
  logic [11:0]      elapsed;
  logic [16:0]      difference;
  logic [16:0]      successor;
  logic [15:0]      leaked;
  logic [15:0]      incremented;
  logic [28:0]      result;

  repair_state_t    repair_state;
  logic             crossing;

  // QUEUE PUSH
  assign offered = {event_valid[0] && event_valid[1], event_valid[0] ^ event_valid[1]};
  assign space = 4'd8 - count;

  always_comb begin
    if (clearing) begin
      accepted = 2'd0;
    end else if ({2'd0, offered} > space) begin
      accepted = space[1:0];
    end else begin
      accepted = offered;
    end
  end

  // With one place left and both groups offering, the groups take it in turn, so a storm in
  // one group cannot keep the other group's lanes from being counted.
  assign first_group = event_valid[1] & (!event_valid[0] | (favor_group1 & (accepted == 2'd1)));
  assign first_event = first_group ? {1'b1, event_lane[13:7], event_position[13:7]} : {1'b0, event_lane[6:0], event_position[6:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      favor_group1 <= 1'b0;
    end else begin
      favor_group1 <= favor_group1 ^ (&event_valid & (accepted == 2'd1));

      if (accepted != 2'd0) begin
        queue[write_pointer] <= first_event;
      end

      if (accepted == 2'd2) begin
        queue[write_pointer + 3'd1] <= {1'b1, event_lane[13:7], event_position[13:7]};
      end

      write_pointer <= write_pointer + {1'b0, accepted};

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      count <= count + {2'd0, accepted} - {3'd0, pop};
    end
  end

  // DROPS
  drop_counter u_drop_counter (
    .clk(clk),
    .reset_n(reset_n),
    .clear(drops_clear),
    .increment(offered - accepted),
    .count(drops)
  );

  // SLOT ISSUE
  // Reads go out in one cycle and writes in the next, so a slot is issued every second edge, AHB ahead
  // of refresh, mark and events unless a write is held.
  assign issue = !read_cycle && !clearing;
  assign refresh_now = refresh_due || slot == 3'd7;
  assign pop = issue && !ahb_waiting && !refresh_now && repair_state != MARK_WAITING && count != 4'd0;

  // AHB WRITE HOLD
  // A waiting AHB write takes no slot while a counter update is in flight or a repair request is
  // held, so a mark can never overwrite it. A waiting access still stops new events, so the hold
  // ends once the pipeline has drained and the mark is written.
  // Bit 0 of an operation is set for EVENT, MARK and AHB_WRITE. A MARK in flight implies a held
  // request, and no AHB_WRITE is in flight while another access waits, so the bit stands for an
  // event in flight.
  assign ahb_waiting = ahb_request && !ahb_taken;
  assign update_in_flight = a_operation[0] || c_operation[0];
  assign ahb_held = ahb_write && (update_in_flight || repair_state != NO_REQUEST);
  assign ahb_go = ahb_waiting && !ahb_held;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_cycle <= 1'b0;
      slot <= '0;
      refresh_due <= 1'b0;
      refresh_address <= '0;
      ahb_taken <= 1'b0;
      a_operation <= IDLE;
      a_address <= '0;
      a_position <= '0;
    end else begin
      read_cycle <= !read_cycle;

      if (!ahb_request) begin
        ahb_taken <= 1'b0;
      end

      if (issue) begin
        slot <= slot + 3'd1;
        refresh_due <= refresh_now;
        a_position <= '0;
        if (ahb_go) begin
          ahb_taken <= 1'b1;
          a_operation <= ahb_write ? AHB_WRITE : AHB_READ;
          a_address <= ahb_index;
        end else if (refresh_now) begin
          refresh_due <= 1'b0;
          refresh_address <= refresh_address + 8'd1;
          a_operation <= REFRESH;
          a_address <= refresh_address;
        end else if (repair_state == MARK_WAITING) begin
          a_operation <= MARK;
          a_address <= repair_entry[14:7];
        end else if (!ahb_waiting && count != 4'd0) begin
          a_operation <= EVENT;
          a_address <= queue[read_pointer][14:7];
          a_position <= queue[read_pointer][6:0];
        end else begin
          a_operation <= IDLE;
        end
      end
    end
  end

  // READ STAGE
  // The previous slot writes its word one edge after this slot reads the RAM, so a read of the same counter takes that word instead. The choice is made here, ahead of the leak arithmetic.
  assign w_writes = w_operation == EVENT || w_operation == REFRESH || w_operation == MARK || w_operation == AHB_WRITE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_operation <= IDLE;
      c_address <= '0;
      c_position <= '0;
      read_word <= '0;
    end else if (issue) begin
      c_operation <= a_operation;
      c_address <= a_address;
      c_position <= a_position;
      if (w_writes && w_address == a_address) begin
        read_word <= write_word;
      end else if (a_operation != IDLE) begin
        read_word <= ram_read_data[28:0];
      end
    end
  end

  // LEAK AND UPDATE
  assign elapsed = epoch - read_word[27:16];
  assign difference = {1'b0, read_word[15:0]} - {5'd0, elapsed};
  assign successor = {1'b0, read_word[15:0]} - {5'd0, elapsed} + 17'd1;
  assign leaked = difference[16] ? 16'd0 : difference[15:0];

  // Both sums are formed side by side to keep the increment off the subtraction's carry chain.
  always_comb begin
    if (difference[16]) begin
      incremented = 16'd1;
    end else if (successor[16]) begin
      incremented = 16'hFFFF;
    end else begin
      incremented = successor[15:0];
    end
  end

  always_comb begin
    case (c_operation)
      EVENT: result = {read_word[28], epoch, incremented};
      MARK: result = {1'b1, epoch, leaked};
      AHB_WRITE: result = {ahb_write_data[28], epoch, ahb_write_data[15:0]};
      default: result = {read_word[28], epoch, leaked};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_operation <= IDLE;
      w_address <= '0;
      w_position <= '0;
      write_word <= '0;
    end else if (read_cycle) begin
      w_operation <= c_operation;
      w_address <= c_address;
      w_position <= c_position;
      if (c_operation != IDLE) begin
        write_word <= result;
      end
    end
  end

  // RAM PORT
  // write_word is reset and left alone while clearing, so it supplies the zero words of the clear.
  assign ram_write_data = {3'd0, write_word};

  always_comb begin
    if (clearing) begin
      ram_enable = 1'b1;
      ram_write_enable = 1'b1;
      ram_address = clear_address;
    end else if (read_cycle) begin
      ram_enable = a_operation != IDLE;
      ram_write_enable = 1'b0;
      ram_address = a_address;
    end else begin
      ram_enable = w_writes;
      ram_write_enable = w_writes;
      ram_address = w_address;
    end
  end

  // AHB RESPONSE
  assign ahb_done = !read_cycle && (w_operation == AHB_READ || w_operation == AHB_WRITE);
  assign ahb_read_data = {3'd0, write_word};

  // REPAIR REQUEST
  // The pending request is held until its mark has been written, so an update in flight on the same counter files no second request.
  assign crossing = w_operation == EVENT && threshold != 16'd0 && write_word[15:0] >= threshold && !write_word[28];
  assign repair_valid = repair_state == OFFERED;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      repair_state <= NO_REQUEST;
      repair_entry <= '0;
    end else begin
      case (repair_state)
        NO_REQUEST: begin
          if (issue && crossing) begin
            repair_state <= OFFERED;
            repair_entry <= {w_address, w_position};
          end
        end

        OFFERED: begin
          if (repair_accept) begin
            repair_state <= MARK_WAITING;
          end else if (repair_refuse) begin
            repair_state <= NO_REQUEST;
          end
        end

        MARK_WAITING: begin
          if (issue && !ahb_go && !refresh_now) begin
            repair_state <= MARKING;
          end
        end

        default: begin
          if (issue && w_operation == MARK) begin
            repair_state <= NO_REQUEST;
          end
        end
      endcase
    end
  end

endmodule
