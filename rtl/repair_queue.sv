// Repair-request queue of 16 entries, offered to by the four event units in turn.
module repair_queue (
  input  logic             clk,
  input  logic             reset_n,

  // PUSH
  input  logic [3:0]       push_valid,
  input  logic [3:0][14:0] push_entry,      // group, lane, position
  output logic [3:0]       push_accept,
  output logic [3:0]       push_refuse,

  // POP AND STATUS
  input  logic             pop,
  input  logic [31:0]      pop_value,
  input  logic             overflow_clear,
  output logic [31:0]      head,
  output logic [4:0]       entries,
  output logic             overflow,
  output logic [15:0]      refused
);

  logic [15:0][16:0] queue;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [1:0]        last_grant;

  logic [3:0]        candidates;
  logic              grant_valid;
  logic [1:0]        grant;
  logic              full;
  logic              accept;
  logic              remove;

  // ROUND ROBIN
  // An event unit answered at the last edge still shows its request in this cycle, so it is left out.
  assign candidates = push_valid & ~push_accept & ~push_refuse;

  always_comb begin
    grant_valid = 1'b0;
    grant = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (candidates[last_grant + 2'(step)]) begin
        grant_valid = 1'b1;
        grant = last_grant + 2'(step);
      end
    end
  end

  assign full = entries[4];
  assign accept = grant_valid && !full;
  assign remove = pop && entries != 5'd0 && pop_value == head;

  // QUEUE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      entries <= '0;
      last_grant <= '0;
      push_accept <= '0;
      push_refuse <= '0;
    end else begin
      push_accept <= '0;
      push_refuse <= '0;

      if (grant_valid) begin
        last_grant <= grant;
        push_accept[grant] <= !full;
        push_refuse[grant] <= full;
      end

      if (accept) begin
        queue[write_pointer] <= {grant, push_entry[grant]};
        write_pointer <= write_pointer + 4'd1;
      end

      if (remove) begin
        read_pointer <= read_pointer + 4'd1;
      end

      entries <= entries + {4'd0, accept} - {4'd0, remove};
    end
  end

  assign head = entries != 5'd0 ? {1'b1, 14'd0, queue[read_pointer]} : 32'd0;

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
      refused <= '0;
    end else begin
      if (grant_valid && full) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end

      if (grant_valid && full && refused != 16'hFFFF) begin
        refused <= refused + 16'd1;
      end
    end
  end

endmodule
