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
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // RESETS
  logic                core_reset_synchronized_n;
  logic                core_reset_n;
  logic [3:0]          channel_reset_n;
  logic                ahb_reset_n;

  // CHANNEL CONFIGURATION AND EVENTS
  logic [3:0]          cfg_tx_enable;
  logic [3:0]          cfg_rx_enable;
  logic [3:0]          cfg_rx_train;
  logic [3:0][27:0]    cfg_tx_map;
  logic [3:0][27:0]    cfg_rx_map;
  logic [3:0][1:0]     event_valid;
  logic [3:0][3:0]     event_type;
  logic [3:0][15:0]    event_syndrome;
  logic [3:0][13:0]    event_position;
  logic [3:0][13:0]    event_lane;
  logic [3:0]          event_tx_stopped;
  logic [3:0]          event_rx_running;
  logic [3:0]          event_rx_trained;
  logic [3:0][1:0]     event_rx_offset;
  logic [3:0][7:0]     event_rx_fill;

  // REGISTER ACCESS
  logic                request_valid;
  logic [13:0]         request_address;
  logic                request_write;
  logic                response_valid;
  logic                response_error;
  logic [31:0]         response_read_data;
  logic                access_valid;
  logic [13:0]         access_address;
  logic                access_write;
  logic [31:0]         access_write_data;
  logic                access_done;
  logic [31:0]         access_read_data;

  // EVENT UNIT REGISTERS
  logic [31:0]         timestamp;
  logic [11:0]         epoch;
  logic [3:0][15:0]    threshold;
  logic [3:0][16:0]    channel_status;
  logic [3:0][15:0]    log_drops;
  logic [3:0][15:0]    count_drops;
  logic [3:0]          log_drops_clear;
  logic [3:0]          count_drops_clear;
  logic [3:0][7:0]     log_pointer;
  logic [3:0]          ram_request;
  logic                ram_log;
  logic [7:0]          ram_index;
  logic                ram_half;
  logic [3:0]          ram_done;
  logic [3:0][31:0]    ram_read_data;

  // REPAIR QUEUE AND INTERRUPT
  logic [3:0]          repair_valid;
  logic [3:0][14:0]    repair_entry;
  logic [3:0]          repair_accept;
  logic [3:0]          repair_refuse;
  logic                repair_pop;
  logic                repair_overflow_clear;
  logic [31:0]         repair_head;
  logic [4:0]          repair_entries;
  logic                repair_overflow;
  logic [15:0]         repair_refused;
  logic                irq_request;

  // RESET SYNCHRONIZERS
  reset_synchronizer u_core_reset_synchronizer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rst_n_sync(core_reset_synchronized_n)
  );

  reset_synchronizer u_ahb_reset_synchronizer (
    .clk(hclk),
    .rst_n(ahb_hresetn),
    .rst_n_sync(ahb_reset_n)
  );

  // One register per channel drives that channel's reset pin, and another the top's own logic.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_reset_synchronized_n;
    channel_reset_n <= {4{core_reset_synchronized_n}};
  end

  // SCAN
  // Chains 0 to 3 belong to the top and are stitched in the layout.
  assign scan_out[7:0] = 8'd0;

  // CHANNEL 0
  channel u_channel_0 (
    .tsv_rx_strb(tsv_rx_strb[1:0]),
    .tsv_rx_data(tsv_rx_data[147:0]),
    .tsv_tx_fclk(tsv_tx_fclk[1:0]),
    .tsv_tx_data(tsv_tx_data[147:0]),
    .host_wr_valid(host_wr_valid[0]),
    .host_wr_ready(host_wr_ready[0]),
    .host_wr_data(host_wr_data[127:0]),
    .host_rd_valid(host_rd_valid[0]),
    .host_rd_data(host_rd_data[127:0]),
    .host_rd_error(host_rd_error[1:0]),
    .core_clk(core_clk),
    .core_rst_n(channel_reset_n[0]),
    .cfg_tx_enable(cfg_tx_enable[0]),
    .cfg_rx_enable(cfg_rx_enable[0]),
    .cfg_rx_train(cfg_rx_train[0]),
    .cfg_tx_map(cfg_tx_map[0]),
    .cfg_rx_map(cfg_rx_map[0]),
    .event_valid(event_valid[0]),
    .event_type(event_type[0]),
    .event_syndrome(event_syndrome[0]),
    .event_position(event_position[0]),
    .event_lane(event_lane[0]),
    .event_tx_stopped(event_tx_stopped[0]),
    .event_rx_running(event_rx_running[0]),
    .event_rx_trained(event_rx_trained[0]),
    .event_rx_offset(event_rx_offset[0]),
    .event_rx_fill(event_rx_fill[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:8]),
    .scan_out(scan_out[13:8])
  );

  event_unit u_event_unit_0 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .event_valid(event_valid[0]),
    .event_type(event_type[0]),
    .event_syndrome(event_syndrome[0]),
    .event_position(event_position[0]),
    .event_lane(event_lane[0]),
    .event_tx_stopped(event_tx_stopped[0]),
    .event_rx_running(event_rx_running[0]),
    .event_rx_trained(event_rx_trained[0]),
    .event_rx_offset(event_rx_offset[0]),
    .event_rx_fill(event_rx_fill[0]),
    .timestamp(timestamp[27:0]),
    .epoch(epoch),
    .threshold(threshold[0]),
    .status(channel_status[0]),
    .log_drops(log_drops[0]),
    .count_drops(count_drops[0]),
    .log_drops_clear(log_drops_clear[0]),
    .count_drops_clear(count_drops_clear[0]),
    .log_pointer(log_pointer[0]),
    .ram_request(ram_request[0]),
    .ram_write(access_write),
    .ram_log(ram_log),
    .ram_index(ram_index),
    .ram_half(ram_half),
    .ram_write_data(access_write_data),
    .ram_done(ram_done[0]),
    .ram_read_data(ram_read_data[0]),
    .repair_valid(repair_valid[0]),
    .repair_entry(repair_entry[0]),
    .repair_accept(repair_accept[0]),
    .repair_refuse(repair_refuse[0])
  );

  // CHANNEL 1
  channel u_channel_1 (
    .tsv_rx_strb(tsv_rx_strb[3:2]),
    .tsv_rx_data(tsv_rx_data[295:148]),
    .tsv_tx_fclk(tsv_tx_fclk[3:2]),
    .tsv_tx_data(tsv_tx_data[295:148]),
    .host_wr_valid(host_wr_valid[1]),
    .host_wr_ready(host_wr_ready[1]),
    .host_wr_data(host_wr_data[255:128]),
    .host_rd_valid(host_rd_valid[1]),
    .host_rd_data(host_rd_data[255:128]),
    .host_rd_error(host_rd_error[3:2]),
    .core_clk(core_clk),
    .core_rst_n(channel_reset_n[1]),
    .cfg_tx_enable(cfg_tx_enable[1]),
    .cfg_rx_enable(cfg_rx_enable[1]),
    .cfg_rx_train(cfg_rx_train[1]),
    .cfg_tx_map(cfg_tx_map[1]),
    .cfg_rx_map(cfg_rx_map[1]),
    .event_valid(event_valid[1]),
    .event_type(event_type[1]),
    .event_syndrome(event_syndrome[1]),
    .event_position(event_position[1]),
    .event_lane(event_lane[1]),
    .event_tx_stopped(event_tx_stopped[1]),
    .event_rx_running(event_rx_running[1]),
    .event_rx_trained(event_rx_trained[1]),
    .event_rx_offset(event_rx_offset[1]),
    .event_rx_fill(event_rx_fill[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:14]),
    .scan_out(scan_out[19:14])
  );

  event_unit u_event_unit_1 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .event_valid(event_valid[1]),
    .event_type(event_type[1]),
    .event_syndrome(event_syndrome[1]),
    .event_position(event_position[1]),
    .event_lane(event_lane[1]),
    .event_tx_stopped(event_tx_stopped[1]),
    .event_rx_running(event_rx_running[1]),
    .event_rx_trained(event_rx_trained[1]),
    .event_rx_offset(event_rx_offset[1]),
    .event_rx_fill(event_rx_fill[1]),
    .timestamp(timestamp[27:0]),
    .epoch(epoch),
    .threshold(threshold[1]),
    .status(channel_status[1]),
    .log_drops(log_drops[1]),
    .count_drops(count_drops[1]),
    .log_drops_clear(log_drops_clear[1]),
    .count_drops_clear(count_drops_clear[1]),
    .log_pointer(log_pointer[1]),
    .ram_request(ram_request[1]),
    .ram_write(access_write),
    .ram_log(ram_log),
    .ram_index(ram_index),
    .ram_half(ram_half),
    .ram_write_data(access_write_data),
    .ram_done(ram_done[1]),
    .ram_read_data(ram_read_data[1]),
    .repair_valid(repair_valid[1]),
    .repair_entry(repair_entry[1]),
    .repair_accept(repair_accept[1]),
    .repair_refuse(repair_refuse[1])
  );

  // CHANNEL 2
  channel u_channel_2 (
    .tsv_rx_strb(tsv_rx_strb[5:4]),
    .tsv_rx_data(tsv_rx_data[443:296]),
    .tsv_tx_fclk(tsv_tx_fclk[5:4]),
    .tsv_tx_data(tsv_tx_data[443:296]),
    .host_wr_valid(host_wr_valid[2]),
    .host_wr_ready(host_wr_ready[2]),
    .host_wr_data(host_wr_data[383:256]),
    .host_rd_valid(host_rd_valid[2]),
    .host_rd_data(host_rd_data[383:256]),
    .host_rd_error(host_rd_error[5:4]),
    .core_clk(core_clk),
    .core_rst_n(channel_reset_n[2]),
    .cfg_tx_enable(cfg_tx_enable[2]),
    .cfg_rx_enable(cfg_rx_enable[2]),
    .cfg_rx_train(cfg_rx_train[2]),
    .cfg_tx_map(cfg_tx_map[2]),
    .cfg_rx_map(cfg_rx_map[2]),
    .event_valid(event_valid[2]),
    .event_type(event_type[2]),
    .event_syndrome(event_syndrome[2]),
    .event_position(event_position[2]),
    .event_lane(event_lane[2]),
    .event_tx_stopped(event_tx_stopped[2]),
    .event_rx_running(event_rx_running[2]),
    .event_rx_trained(event_rx_trained[2]),
    .event_rx_offset(event_rx_offset[2]),
    .event_rx_fill(event_rx_fill[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[25:20]),
    .scan_out(scan_out[25:20])
  );

  event_unit u_event_unit_2 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .event_valid(event_valid[2]),
    .event_type(event_type[2]),
    .event_syndrome(event_syndrome[2]),
    .event_position(event_position[2]),
    .event_lane(event_lane[2]),
    .event_tx_stopped(event_tx_stopped[2]),
    .event_rx_running(event_rx_running[2]),
    .event_rx_trained(event_rx_trained[2]),
    .event_rx_offset(event_rx_offset[2]),
    .event_rx_fill(event_rx_fill[2]),
    .timestamp(timestamp[27:0]),
    .epoch(epoch),
    .threshold(threshold[2]),
    .status(channel_status[2]),
    .log_drops(log_drops[2]),
    .count_drops(count_drops[2]),
    .log_drops_clear(log_drops_clear[2]),
    .count_drops_clear(count_drops_clear[2]),
    .log_pointer(log_pointer[2]),
    .ram_request(ram_request[2]),
    .ram_write(access_write),
    .ram_log(ram_log),
    .ram_index(ram_index),
    .ram_half(ram_half),
    .ram_write_data(access_write_data),
    .ram_done(ram_done[2]),
    .ram_read_data(ram_read_data[2]),
    .repair_valid(repair_valid[2]),
    .repair_entry(repair_entry[2]),
    .repair_accept(repair_accept[2]),
    .repair_refuse(repair_refuse[2])
  );

  // CHANNEL 3
  channel u_channel_3 (
    .tsv_rx_strb(tsv_rx_strb[7:6]),
    .tsv_rx_data(tsv_rx_data[591:444]),
    .tsv_tx_fclk(tsv_tx_fclk[7:6]),
    .tsv_tx_data(tsv_tx_data[591:444]),
    .host_wr_valid(host_wr_valid[3]),
    .host_wr_ready(host_wr_ready[3]),
    .host_wr_data(host_wr_data[511:384]),
    .host_rd_valid(host_rd_valid[3]),
    .host_rd_data(host_rd_data[511:384]),
    .host_rd_error(host_rd_error[7:6]),
    .core_clk(core_clk),
    .core_rst_n(channel_reset_n[3]),
    .cfg_tx_enable(cfg_tx_enable[3]),
    .cfg_rx_enable(cfg_rx_enable[3]),
    .cfg_rx_train(cfg_rx_train[3]),
    .cfg_tx_map(cfg_tx_map[3]),
    .cfg_rx_map(cfg_rx_map[3]),
    .event_valid(event_valid[3]),
    .event_type(event_type[3]),
    .event_syndrome(event_syndrome[3]),
    .event_position(event_position[3]),
    .event_lane(event_lane[3]),
    .event_tx_stopped(event_tx_stopped[3]),
    .event_rx_running(event_rx_running[3]),
    .event_rx_trained(event_rx_trained[3]),
    .event_rx_offset(event_rx_offset[3]),
    .event_rx_fill(event_rx_fill[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:26]),
    .scan_out(scan_out[31:26])
  );

  event_unit u_event_unit_3 (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .event_valid(event_valid[3]),
    .event_type(event_type[3]),
    .event_syndrome(event_syndrome[3]),
    .event_position(event_position[3]),
    .event_lane(event_lane[3]),
    .event_tx_stopped(event_tx_stopped[3]),
    .event_rx_running(event_rx_running[3]),
    .event_rx_trained(event_rx_trained[3]),
    .event_rx_offset(event_rx_offset[3]),
    .event_rx_fill(event_rx_fill[3]),
    .timestamp(timestamp[27:0]),
    .epoch(epoch),
    .threshold(threshold[3]),
    .status(channel_status[3]),
    .log_drops(log_drops[3]),
    .count_drops(count_drops[3]),
    .log_drops_clear(log_drops_clear[3]),
    .count_drops_clear(count_drops_clear[3]),
    .log_pointer(log_pointer[3]),
    .ram_request(ram_request[3]),
    .ram_write(access_write),
    .ram_log(ram_log),
    .ram_index(ram_index),
    .ram_half(ram_half),
    .ram_write_data(access_write_data),
    .ram_done(ram_done[3]),
    .ram_read_data(ram_read_data[3]),
    .repair_valid(repair_valid[3]),
    .repair_entry(repair_entry[3]),
    .repair_accept(repair_accept[3]),
    .repair_refuse(repair_refuse[3])
  );

  // AHB SLAVE AND BRIDGE
  ahb_slave u_ahb_slave (
    .hclk(hclk),
    .reset_n(ahb_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .request_valid(request_valid),
    .request_address(request_address),
    .request_write(request_write),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_read_data(response_read_data)
  );

  register_bridge u_register_bridge (
    .hclk(hclk),
    .hclk_reset_n(ahb_reset_n),
    .request_valid(request_valid),
    .request_address(request_address),
    .request_write(request_write),
    .request_write_data(ahb_hwdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_read_data(response_read_data),
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data)
  );

  // REGISTERS
  control_registers u_control_registers (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .access_valid(access_valid),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .cfg_tx_enable(cfg_tx_enable),
    .cfg_rx_enable(cfg_rx_enable),
    .cfg_rx_train(cfg_rx_train),
    .cfg_tx_map(cfg_tx_map),
    .cfg_rx_map(cfg_rx_map),
    .channel_status(channel_status),
    .log_drops(log_drops),
    .count_drops(count_drops),
    .log_pointer(log_pointer),
    .log_drops_clear(log_drops_clear),
    .count_drops_clear(count_drops_clear),
    .threshold(threshold),
    .epoch(epoch),
    .timestamp(timestamp),
    .ram_request(ram_request),
    .ram_log(ram_log),
    .ram_index(ram_index),
    .ram_half(ram_half),
    .ram_done(ram_done),
    .ram_read_data(ram_read_data),
    .repair_head(repair_head),
    .repair_entries(repair_entries),
    .repair_overflow(repair_overflow),
    .repair_refused(repair_refused),
    .repair_pop(repair_pop),
    .repair_overflow_clear(repair_overflow_clear),
    .irq_request(irq_request)
  );

  // REPAIR QUEUE
  repair_queue u_repair_queue (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .push_valid(repair_valid),
    .push_entry(repair_entry),
    .push_accept(repair_accept),
    .push_refuse(repair_refuse),
    .pop(repair_pop),
    .pop_value(access_write_data),
    .overflow_clear(repair_overflow_clear),
    .head(repair_head),
    .entries(repair_entries),
    .overflow(repair_overflow),
    .refused(repair_refused)
  );

  // INTERRUPT
  irq_output u_irq_output (
    .hclk(hclk),
    .reset_n(ahb_reset_n),
    .irq_request(irq_request),
    .irq(irq)
  );

endmodule
