// Replace-on-write simulation model of the kit's 256x32 single-port SRAM.

// Accesses of every instance, which the testbench reads
longint fakeram7_256x32_reads = 0;
longint fakeram7_256x32_writes = 0;

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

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
  // The counter engine reads and writes in alternate cycles, one read-modify-write every two, and
  // every eighth slot is a refresh that an AHB access delays by one slot at most. Outside the
  // clear after a core reset, reads therefore fall an even number of cycles apart and at most 18,
  // and a write falls an odd number of cycles after the last read. The clear writes zeros in
  // consecutive cycles and must reach all 256 words before the next access.
  localparam int REFRESH_GAP_MAX = 18;

  real      period = 0.0;            // core_clk period from +period_ns; the scan and reset simulations give none
  bit       armed = 0;               // a whole clear has been seen, so the pins are judged
  bit       clearing = 0;            // clear writes since the last other access
  bit       cleared [256];
  int       cleared_count = 0;
  bit       have_read = 0;
  real      last_read = 0.0;
  bit       have_write = 0;
  real      last_write = 0.0;        // last write that was not zero
  bit       any_write = 0;
  real      previous_write = 0.0;
  logic [7:0] previous_address = '0;
  bit       previous_zero = 0;
  real      last_access = 0.0;

  // The refresh never stops outside a reset and its clear.
  initial begin
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.0;
    end
    if (period > 0.0) begin
      forever begin
        #(REFRESH_GAP_MAX * period);
        if (armed && !clearing && $realtime - last_access > (REFRESH_GAP_MAX + 0.5) * period) begin
          $error("no access in the last %0d cycles", cycles_since(last_access));
        end
      end
    end
  end

  function automatic longint cycles_since(real then);
    return longint'(($realtime - then) / period);
  endfunction

  function automatic void clear_word(logic [7:0] address);
    if (!cleared[address]) begin
      cleared[address] = 1;
      cleared_count++;
    end
  endfunction

  // Ends the clear at the first other access, and restarts the slot phase there.
  function automatic void end_clear();
    if (!clearing) begin
      return;
    end
    if (armed && cleared_count != 256) begin
      $error("the clear wrote %0d of 256 counters before the next access", cleared_count);
    end
    armed = armed || cleared_count == 256;
    clearing = 0;
    have_read = 0;
    have_write = 0;
  endfunction

  always @(posedge clk) begin
    if (period > 0.0 && ce_in === 1'b1 && we_in === 1'b0) begin
      fakeram7_256x32_reads++;
      end_clear();
      if (armed && have_read) begin
        if (cycles_since(last_read) < 2) begin
          $error("reads in consecutive cycles");
        end else if (cycles_since(last_read) % 2 != 0) begin
          $error("read %0d cycles after the last read, out of the slot phase", cycles_since(last_read));
        end else if (cycles_since(last_read) > REFRESH_GAP_MAX) begin
          $error("no read for %0d cycles, so a refresh was missed", cycles_since(last_read));
        end
      end
      if (armed && have_write && cycles_since(last_write) % 2 != 1) begin
        $error("read %0d cycles after a write, out of the slot phase", cycles_since(last_write));
      end
      have_read = 1;
      last_read = $realtime;
      last_access = $realtime;
    end

    if (period > 0.0 && ce_in === 1'b1 && we_in === 1'b1) begin
      fakeram7_256x32_writes++;

      // Writes in consecutive cycles are the clear
      if (any_write && cycles_since(previous_write) == 1) begin
        if (wd_in !== '0) begin
          if (armed) begin
            $error("writes in consecutive cycles outside the clear");
          end
        end else begin
          if (!clearing) begin
            clearing = 1;
            cleared = '{default: 0};
            cleared_count = 0;
          end
          if (previous_zero) begin
            clear_word(previous_address);
          end
          clear_word(addr_in);
        end

      // A zero word can be the clear's first write, so only others are held to the slot phase
      end else if (wd_in !== '0) begin
        end_clear();
        if (armed && have_read && cycles_since(last_read) % 2 != 1) begin
          $error("write %0d cycles after a read, out of the slot phase", cycles_since(last_read));
        end
        if (armed && have_write && cycles_since(last_write) % 2 != 0) begin
          $error("write %0d cycles after a write, out of the slot phase", cycles_since(last_write));
        end
        have_write = 1;
        last_write = $realtime;
      end
      any_write = 1;
      previous_write = $realtime;
      previous_address = addr_in;
      previous_zero = wd_in === '0;
      last_access = $realtime;
    end
  end

endmodule
