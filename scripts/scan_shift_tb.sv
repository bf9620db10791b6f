// Scan shift through every chain of a level's netlist, checked at scan_out.
`timescale 1ps / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
  localparam int GROUPS = 8;
`else
  localparam int CHAINS = 6;
  localparam int GROUPS = 2;
`endif
  localparam int HALF_PERIOD = 5000;   // every chain's clock at 10 ns
  localparam int LONGEST = 1024;       // above the 700 flops that a chain may hold
  localparam int CYCLES = 2 * LONGEST;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [GROUPS-1:0] tsv_rx_strb = '0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Inputs other than clocks, resets and scan are left open, since shift never reads them.
`ifdef TOP_LEVEL
  whirligig dut (.core_clk, .hclk, .tsv_rx_strb, .core_rst_n, .ahb_hresetn, .scan_en, .scan_in, .scan_out);
`else
  channel dut (.core_clk, .tsv_rx_strb, .core_rst_n, .scan_en, .scan_in, .scan_out);
`endif

  // CLOCKS
  // Every clock pin gets its own clock, all in phase, as in the shift mode.
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    hclk = ~hclk;
    tsv_rx_strb = ~tsv_rx_strb;
  end

  // PATTERN
  // Each chain takes its own pseudo-random stream, driven at the falling edge.
  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES + 1];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5677 + 32'h9e37_79b9 * k;
    end
  end

  int cycle = 0;

  always @(negedge core_clk) begin
    shifted_out[cycle] = scan_out;
    if (cycle < CYCLES) begin
      for (int k = 0; k < CHAINS; k++) begin
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        scan_in[k] = lfsr[k][0];
      end
      shifted_in[cycle] = scan_in;
    end
    cycle++;
  end

  // CHAIN CHECK
  // After rising edge t, scan_out shows the bit shifted in before edge t - L + 1, inverted once
  // for every inverting stage on the way. A chain passes only if one length and one polarity fit
  // the whole pattern. Lengths are first tried on a short stretch, to keep the search quick.
  localparam int STRETCH = 64;

  function automatic bit fits(int k, int length, bit polarity, int last);
    for (int t = length; t < last; t++) begin
      if ($isunknown(shifted_out[t][k]) || shifted_out[t][k] !== (shifted_in[t - length][k] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int failures = 0;
    wait (cycle == CYCLES + 1);
    $display("chain  flops  inverted  verdict");
    for (int k = 0; k < CHAINS; k++) begin
      automatic int found = 0;
      automatic bit polarity = 1'b0;
      for (int length = 1; length < LONGEST && found == 0; length++) begin
        for (int p = 0; p < 2; p++) begin
          if (found == 0 && fits(k, length, p[0], length + STRETCH) && fits(k, length, p[0], CYCLES)) begin
            found = length;
            polarity = p[0];
          end
        end
      end
      if (found == 0) begin
        failures++;
      end
      $display("%5d  %5s  %8s  %s", k, found ? $sformatf("%0d", found) : "none",
               found ? (polarity ? "yes" : "no") : "-", found ? "pass" : "FAIL");
    end
    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d chains do not shift", failures);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
