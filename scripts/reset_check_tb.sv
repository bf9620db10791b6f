// Four-state reset check of the top: no output may be unknown once both resets have acted.
`timescale 1ps / 100fs  // half of an odd period in ps

`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 940
`endif

module reset_check_tb;

  localparam realtime CORE_HALF = `CORE_PERIOD_PS / 2.0;
  localparam int HCLK_HALF = 2000;
  localparam int RESET_CYCLES = 40;    // above the core reset's minimum of 32
  localparam int CHECKED_CYCLES = 600; // covers the RAM clear of 256 cycles after release

  logic [3:0]   host_wr_valid = '0;
  logic [3:0]   host_wr_ready;
  logic [511:0] host_wr_data = '0;
  logic [3:0]   host_rd_valid;
  logic [511:0] host_rd_data;
  logic [7:0]   host_rd_error;
  logic [591:0] tsv_tx_data;
  logic [7:0]   tsv_tx_fclk;
  logic [591:0] tsv_rx_data = '0;
  logic [7:0]   tsv_rx_strb = '0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  whirligig dut (.*);

  // CLOCKS
  // Each strobe runs at the core period from its own phase, because the strobes are mesochronous.
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HCLK_HALF) hclk = ~hclk;

  for (genvar group = 0; group < 8; group++) begin : g_strobe
    initial begin
      #(97 * group + 31);
      forever #(CORE_HALF) tsv_rx_strb[group] = ~tsv_rx_strb[group];
    end
  end

  // OUTPUT WATCH
  // scan_out is left out, because in a netlist it shows the last flop of a chain, which need not
  // have a reset.
  localparam int OUTPUTS = 10;
  string names [OUTPUTS] = '{"host_wr_ready", "host_rd_valid", "host_rd_error", "tsv_tx_fclk", "ahb_hreadyout",
                             "ahb_hresp", "irq", "host_rd_data", "tsv_tx_data", "ahb_hrdata"};
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  bit watching = 1'b0;
  int cycle = 0;

  function automatic bit [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(ahb_hrdata), $isunknown(tsv_tx_data), $isunknown(host_rd_data),
            $isunknown(irq), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout), $isunknown(tsv_tx_fclk),
            $isunknown(host_rd_error), $isunknown(host_rd_valid), $isunknown(host_wr_ready)};
  endfunction

  // The forwarded clock is sampled in both phases of core_clk, every other output once a cycle.
  always @(core_clk) begin
    if (watching) begin
      automatic bit [OUTPUTS-1:0] unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i] && (core_clk == 1'b0 || names[i] == "tsv_tx_fclk")) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  function automatic string padded(string name);
    while (name.len() < 15) begin
      name = {name, " "};
    end
    return name;
  endfunction

  always @(posedge core_clk) begin
    cycle++;
  end

  // SEQUENCE
  // Both resets are held from time zero. Outputs are watched from the last cycles of the reset,
  // once every synchronous reset has acted, through the release and the RAM clear.
  initial begin
    $display("core_clk period %0.1f ps", 2 * CORE_HALF);
    repeat (RESET_CYCLES - 4) @(posedge core_clk);
    watching = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge hclk);
    ahb_hresetn = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge core_clk);
    watching = 1'b0;

    $display("output          unknown cycles   first cycle  verdict");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s %14d %13s  %s", padded(names[i]), unknown_cycles[i],
               unknown_cycles[i] ? $sformatf("%0d", first_unknown[i]) : "-", unknown_cycles[i] ? "FAIL" : "pass");
    end
    if (unknown_cycles.sum() != 0) begin
      $error("RESET CHECK FAIL: outputs unknown after both resets have acted");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
