// Whirligig-ECC top: four channel partitions, AHB register access, event logs, lane counters and repair queue.
module whirligig (
  // HOST WRITE
  input  logic [3:0]   host_wr_valid,
  output logic [3:0]   host_wr_ready,
  input  logic [511:0] host_wr_data,

  // HOST READ
  output logic [3:0]   host_rd_valid,
  output logic [511:0] host_rd_data,
  output logic [7:0]   host_rd_error,

  // TSV TRANSMIT
  output logic [591:0] tsv_tx_data,
  output logic [7:0]   tsv_tx_fclk,

  // TSV RECEIVE
  input  logic [591:0] tsv_rx_data,
  input  logic [7:0]   tsv_rx_strb,

  // AHB
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // SCAN
  input  logic         scan_en,
  input  logic [27:0]  scan_in,
  output logic [27:0]  scan_out
);
endmodule
