// Event unit of one channel with its event registers, log writer, lane counters and RAM clear.
module event_unit (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // CHANNEL
  input  logic [1:0]  event_valid,
  input  logic [3:0]  event_type,
  input  logic [15:0] event_syndrome,
  input  logic [13:0] event_position,
  input  logic [13:0] event_lane,
  input  logic        event_tx_stopped,
  input  logic        event_rx_running,
  input  logic        event_rx_trained,
  input  logic [1:0]  event_rx_offset,
  input  logic [7:0]  event_rx_fill,

  // REGISTERS
  input  logic [27:0] timestamp,
  input  logic [11:0] epoch,
  input  logic [15:0] threshold,
  output logic [16:0] status,
  output logic [15:0] log_drops,
  output logic [15:0] count_drops,
  input  logic        log_drops_clear,
  input  logic        count_drops_clear,
  output logic [7:0]  log_pointer,

  // AHB RAM ACCESS
  input  logic        ram_request,
  input  logic        ram_write,
  input  logic        ram_log,
  input  logic [7:0]  ram_index,
  input  logic        ram_half,
  input  logic [31:0] ram_write_data,
  output logic        ram_done,
  output logic [31:0] ram_read_data,

  // REPAIR QUEUE
  output logic        repair_valid,
  output logic [14:0] repair_entry,
  input  logic        repair_accept,
  input  logic        repair_refuse
);

  logic [1:0]  valid;
  logic [3:0]  type_code;
  logic [15:0] syndrome;
  logic [13:0] position;
  logic [13:0] lane;
  logic [12:0] channel_status;
  logic [11:0] epoch_local;

  logic        clearing;
  logic [7:0]  clear_address;

  logic [1:0]  corrected;
  logic [17:0] field_0;
  logic [17:0] field_1;

  logic        log_request;
  logic        log_done;
  logic [31:0] log_read_data;
  logic        counter_request;
  logic        counter_done;
  logic [31:0] counter_read_data;

  logic        log_ram_enable;
  logic        log_ram_write_enable;
  logic [7:0]  log_ram_address;
  logic [63:0] log_ram_write_data;
  logic [63:0] log_ram_read_data;
  logic        counter_ram_enable;
  logic        counter_ram_write_enable;
  logic [7:0]  counter_ram_address;
  logic [31:0] counter_ram_write_data;
  logic [31:0] counter_ram_read_data;

  // CHANNEL INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      type_code <= '0;
      syndrome <= '0;
      position <= '0;
      lane <= '0;
      channel_status <= '0;
    end else begin
      valid <= event_valid;
      type_code <= event_type;
      syndrome <= event_syndrome;
      position <= event_position;
      lane <= event_lane;
      channel_status <= {event_rx_fill, event_rx_offset, event_rx_trained, event_rx_running, event_tx_stopped};
    end
  end

  // Local copy keeps the long wire from the register block out of the leak arithmetic.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      epoch_local <= '0;
    end else begin
      epoch_local <= epoch;
    end
  end

  // RAM CLEAR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  assign status = {clearing, channel_status[12:5], 3'd0, channel_status[4:0]};

  // LOG ENTRY
  assign field_0 = valid[0] ? {1'b1, type_code[1:0], syndrome[7:0], lane[6:0]} : 18'd0;
  assign field_1 = valid[1] ? {1'b1, type_code[3:2], syndrome[15:8], lane[13:7]} : 18'd0;

  assign log_request = ram_request && ram_log && !clearing;

  log_writer u_log_writer (
    .clk(clk),
    .reset_n(reset_n),
    .clearing(clearing),
    .clear_address(clear_address),
    .entry_valid(valid != 2'd0),
    .entry({timestamp, field_1, field_0}),
    .drops(log_drops),
    .drops_clear(log_drops_clear),
    .pointer(log_pointer),
    .ahb_request(log_request),
    .ahb_write(ram_write),
    .ahb_index(ram_index),
    .ahb_half(ram_half),
    .ahb_done(log_done),
    .ahb_read_data(log_read_data),
    .ram_enable(log_ram_enable),
    .ram_write_enable(log_ram_write_enable),
    .ram_address(log_ram_address),
    .ram_write_data(log_ram_write_data),
    .ram_read_data(log_ram_read_data)
  );

  log_ram u_log_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(log_ram_enable),
    .we_in(log_ram_write_enable),
    .addr_in(log_ram_address),
    .wd_in(log_ram_write_data),
    .rd_out(log_ram_read_data)
  );

  // LANE COUNTERS
  assign corrected[0] = valid[0] && type_code[1:0] == 2'd0;
  assign corrected[1] = valid[1] && type_code[3:2] == 2'd0;

  assign counter_request = ram_request && !ram_log && !clearing;

  counter_engine u_counter_engine (
    .clk(clk),
    .reset_n(reset_n),
    .clearing(clearing),
    .clear_address(clear_address),
    .epoch(epoch_local),
    .threshold(threshold),
    .event_valid(corrected),
    .event_lane(lane),
    .event_position(position),
    .drops(count_drops),
    .drops_clear(count_drops_clear),
    .ahb_request(counter_request),
    .ahb_write(ram_write),
    .ahb_index(ram_index),
    .ahb_write_data(ram_write_data),
    .ahb_done(counter_done),
    .ahb_read_data(counter_read_data),
    .repair_valid(repair_valid),
    .repair_entry(repair_entry),
    .repair_accept(repair_accept),
    .repair_refuse(repair_refuse),
    .ram_enable(counter_ram_enable),
    .ram_write_enable(counter_ram_write_enable),
    .ram_address(counter_ram_address),
    .ram_write_data(counter_ram_write_data),
    .ram_read_data(counter_ram_read_data)
  );

  counter_ram u_counter_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(counter_ram_enable),
    .we_in(counter_ram_write_enable),
    .addr_in(counter_ram_address),
    .wd_in(counter_ram_write_data),
    .rd_out(counter_ram_read_data)
  );

  // AHB RESPONSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_done <= 1'b0;
      ram_read_data <= '0;
    end else begin
      ram_done <= log_done || counter_done;
      if (log_done) begin
        ram_read_data <= log_read_data;
      end else if (counter_done) begin
        ram_read_data <= counter_read_data;
      end
    end
  end

endmodule
