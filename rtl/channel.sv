// One TSV-link channel: write buffer, SEC-DED encode and decode, lane repair and receive FIFOs.
module channel #(
  parameter int WRITE_BUFFER_DEPTH = 8
) (
  // WEST EDGE
  input  logic [1:0]   tsv_rx_strb,
  input  logic [147:0] tsv_rx_data,
  output logic [1:0]   tsv_tx_fclk,
  output logic [147:0] tsv_tx_data,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [127:0] host_wr_data,
  output logic         host_rd_valid,
  output logic [127:0] host_rd_data,
  output logic [1:0]   host_rd_error,

  // EAST EDGE
  input  logic         core_clk,
  input  logic         core_rst_n,      // synchronous, registered at the top
  input  logic         cfg_tx_enable,
  input  logic         cfg_rx_enable,
  input  logic         cfg_rx_train,
  input  logic [27:0]  cfg_tx_map,
  input  logic [27:0]  cfg_rx_map,
  output logic [1:0]   event_valid,
  output logic [3:0]   event_type,
  output logic [15:0]  event_syndrome,
  output logic [13:0]  event_position,
  output logic [13:0]  event_lane,
  output logic         event_tx_stopped,
  output logic         event_rx_running,
  output logic         event_rx_trained,
  output logic [1:0]   event_rx_offset,
  output logic [7:0]   event_rx_fill,

  // SCAN
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);
endmodule
