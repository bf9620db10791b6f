// One TSV-link channel: write buffer, SEC-DED encode and decode, lane repair and receive FIFOs.
module channel #(
  parameter int WRITE_BUFFER_DEPTH = 4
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

  import secded_pkg::*;
  import lane_repair_pkg::*;

  logic                       core_reset_n;
  logic                       tx_enable;
  logic                       rx_enable;
  logic                       rx_train;
  logic [27:0]                tx_map;
  logic [27:0]                rx_map;
  logic [1:0][CODE_BITS-1:0]  tx_codeword;
  logic [1:0]                 strobe_reset_n;
  logic [1:0][7:0][LANES-1:0] fifo_entries;
  logic [1:0][3:0]            write_gray;
  logic [1:0]                 released;
  logic [1:0]                 has_entry;
  logic [1:0][3:0]            difference;
  logic [1:0][3:0]            fill;
  logic [1:0][CODE_BITS-1:0]  rx_codeword;
  logic [1:0][13:0]           beat_map;
  logic [1:0][7:0]            syndrome;
  logic                       start;
  logic                       read_enable;
  logic                       load_fill;
  logic                       squash;
  logic [1:0]                 hold;
  logic [1:0]                 slip;
  logic [1:0]                 training_error;

  // RESET AND CONFIGURATION
  // Transmit enable follows its input through a reset too, so that the first cycle after a reset
  // does not see transmit disabled and report it stopped.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
    tx_enable <= cfg_tx_enable;
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rx_enable <= 1'b0;
      rx_train <= 1'b0;
      tx_map <= '1;
      rx_map <= '1;
    end else begin
      rx_enable <= cfg_rx_enable;
      rx_train <= cfg_rx_train;
      tx_map <= cfg_tx_map;
      rx_map <= cfg_rx_map;
    end
  end

  // TRANSMIT
  write_buffer #(
    .DEPTH(WRITE_BUFFER_DEPTH)
  ) u_write_buffer (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .tx_enable    (tx_enable),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(host_wr_ready),
    .host_wr_data (host_wr_data),
    .codeword     (tx_codeword),
    .tx_stopped   (event_tx_stopped)
  );

  for (genvar g = 0; g < 2; g++) begin : g_transmit
    transmit_lanes u_transmit_lanes (
      .clk            (core_clk),
      .reset_n        (core_reset_n),
      .map            (tx_map[14*g +: 14]),
      .codeword       (tx_codeword[g]),
      .lanes          (tsv_tx_data[74*g +: 74]),
      .forwarded_clock(tsv_tx_fclk[g])
    );
  end

  // RECEIVE LANE GROUPS
  for (genvar g = 0; g < 2; g++) begin : g_receive
    reset_synchronizer u_strobe_reset (
      .clk       (tsv_rx_strb[g]),
      .rst_n     (core_reset_n),
      .rst_n_sync(strobe_reset_n[g])
    );

    receive_fifo u_receive_fifo (
      .strobe    (tsv_rx_strb[g]),
      .reset_n   (strobe_reset_n[g]),
      .scan_en   (scan_en),
      .lanes     (tsv_rx_data[74*g +: 74]),
      .entries   (fifo_entries[g]),
      .write_gray(write_gray[g])
    );

    receive_reader u_receive_reader (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .entries       (fifo_entries[g]),
      .write_gray    (write_gray[g]),
      .strobe_reset_n(strobe_reset_n[g]),
      .map           (rx_map[14*g +: 14]),
      .start         (start),
      .read_enable   (read_enable),
      .hold          (hold[g]),
      .load_fill     (load_fill),
      .released      (released[g]),
      .has_entry     (has_entry[g]),
      .difference    (difference[g]),
      .fill          (fill[g]),
      .codeword      (rx_codeword[g]),
      .beat_map      (beat_map[g])
    );

    receive_decode u_receive_decode (
      .clk          (core_clk),
      .squash       (squash),
      .codeword     (rx_codeword[g]),
      .data         (host_rd_data[64*g +: 64]),
      .uncorrectable(host_rd_error[g]),
      .syndrome     (syndrome[g])
    );

    receive_event u_receive_event (
      .clk           (core_clk),
      .reset_n       (core_reset_n),
      .syndrome      (syndrome[g]),
      .uncorrectable (host_rd_error[g]),
      .slip          (slip[g]),
      .fill          (fill[g]),
      .training_error(training_error[g]),
      .map           (beat_map[g]),
      .event_valid   (event_valid[g]),
      .event_type    (event_type[2*g +: 2]),
      .event_syndrome(event_syndrome[8*g +: 8]),
      .event_position(event_position[7*g +: 7]),
      .event_lane    (event_lane[7*g +: 7])
    );
  end

  assign event_rx_fill = {fill[1], fill[0]};

  // RECEIVE STREAM
  receive_control u_receive_control (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .rx_enable     (rx_enable),
    .rx_train      (rx_train),
    .released      (released),
    .has_entry     (has_entry),
    .difference    (difference),
    .host_rd_data  (host_rd_data),
    .host_rd_valid (host_rd_valid),
    .start         (start),
    .read_enable   (read_enable),
    .load_fill     (load_fill),
    .squash        (squash),
    .hold          (hold),
    .slip          (slip),
    .training_error(training_error),
    .running       (event_rx_running),
    .trained       (event_rx_trained),
    .offset        (event_rx_offset)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
