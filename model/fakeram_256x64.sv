// Replace-on-write simulation model of the kit's 256x64 single-port SRAM.

// Accesses of every instance, which the testbench reads
longint fakeram_256x64_reads = 0;
longint fakeram_256x64_writes = 0;

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // A write returns the old word, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

  // ACCESS CHECK
  // The log is read only for an AHB read of its window, and the bridge carries one access at a
  // time, with the acknowledge synchronized into hclk on its rise and its fall in between, so two
  // reads are at least two hclk periods apart. A write stores one entry, which holds at least one
  // valid event, at the next index of the ring. Only the clear after a core reset writes zeros,
  // and it must reach all 256 entries before the next access, which then starts the ring at 0.
  localparam real READ_GAP_MIN_NS = 8.0;

  real      period = 0.0;            // core_clk period from +period_ns; the scan and reset simulations give none
  bit       armed = 0;               // a whole clear has been seen, so the pins are judged
  bit       clearing = 0;            // clear writes since the last other access
  bit       cleared [256];
  int       cleared_count = 0;
  bit       have_read = 0;
  real      last_read = 0.0;
  logic [7:0] next_entry = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.0;
    end
  end

  function automatic void end_clear();
    if (!clearing) begin
      return;
    end
    if (armed && cleared_count != 256) begin
      $error("the clear wrote %0d of 256 entries before the next access", cleared_count);
    end
    armed = armed || cleared_count == 256;
    clearing = 0;
    have_read = 0;
    next_entry = '0;
  endfunction

  always @(posedge clk) begin
    if (period > 0.0 && ce_in === 1'b1 && we_in === 1'b0) begin
      fakeram_256x64_reads++;
      end_clear();
      if (armed && have_read && $realtime - last_read < READ_GAP_MIN_NS) begin
        $error("reads %0d cycles apart", longint'(($realtime - last_read) / period));
      end
      have_read = 1;
      last_read = $realtime;
    end

    if (period > 0.0 && ce_in === 1'b1 && we_in === 1'b1) begin
      fakeram_256x64_writes++;
      if (wd_in === '0) begin
        if (!clearing) begin
          clearing = 1;
          cleared = '{default: 0};
          cleared_count = 0;
        end
        if (!cleared[addr_in]) begin
          cleared[addr_in] = 1;
          cleared_count++;
        end
      end else begin
        end_clear();
        if (armed && wd_in[17] !== 1'b1 && wd_in[35] !== 1'b1) begin
          $error("entry %h written without a valid event", wd_in);
        end
        if (armed && addr_in !== next_entry) begin
          $error("entry written at %0d, the ring is at %0d", addr_in, next_entry);
        end
        next_entry = addr_in + 8'd1;
      end
    end
  end

endmodule
