// Register map of the block with channel configuration, status, leak epoch, timestamp and RAM window access.
module control_registers (
  input  logic             clk,
  input  logic             reset_n,

  // BRIDGE
  input  logic             access_valid,
  input  logic [13:0]      access_address,  // held until the next access
  input  logic             access_write,
  input  logic [31:0]      access_write_data,
  output logic             access_done,
  output logic [31:0]      access_read_data,

  // CHANNELS
  output logic [3:0]       cfg_tx_enable,
  output logic [3:0]       cfg_rx_enable,
  output logic [3:0]       cfg_rx_train,
  output logic [3:0][27:0] cfg_tx_map,
  output logic [3:0][27:0] cfg_rx_map,

  // EVENT UNITS
  input  logic [3:0][16:0] channel_status,
  input  logic [3:0][15:0] log_drops,
  input  logic [3:0][15:0] count_drops,
  input  logic [3:0][7:0]  log_pointer,
  output logic [3:0]       log_drops_clear,
  output logic [3:0]       count_drops_clear,
  output logic [3:0][15:0] threshold,
  output logic [11:0]      epoch,
  output logic [31:0]      timestamp,
  output logic [3:0]       ram_request,
  output logic             ram_log,
  output logic [7:0]       ram_index,
  output logic             ram_half,
  input  logic [3:0]       ram_done,
  input  logic [3:0][31:0] ram_read_data,

  // REPAIR QUEUE
  input  logic [31:0]      repair_head,
  input  logic [4:0]       repair_entries,
  input  logic             repair_overflow,
  input  logic [15:0]      repair_refused,
  output logic             repair_pop,
  output logic             repair_overflow_clear,

  // INTERRUPT
  output logic             irq_request
);

  localparam logic [31:0] IDENTIFIER = 32'h57EC_0001;

  logic [1:0]       irq_enable;
  logic [11:0]      leak_interval;
  logic [3:0]       leak_prescale;
  logic [11:0]      leak_count;
  logic [3:0][2:0]  control;

  logic             decode_valid;
  logic             select_global;
  logic             select_channel;
  logic             select_ram;
  logic [1:0]       channel;
  logic [2:0]       register_index;
  logic             ram_pending;

  logic [1:0]       address_channel;
  logic [31:0]      global_read_data;
  logic [31:0]      channel_read_data;

  // TIMESTAMP AND LEAK EPOCH
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timestamp <= '0;
      leak_prescale <= '0;
      leak_count <= '0;
      epoch <= '0;
    end else begin
      timestamp <= timestamp + 32'd1;
      leak_prescale <= leak_prescale + 4'd1;
      if (leak_prescale == 4'hF) begin
        if (leak_count >= leak_interval) begin
          leak_count <= '0;
          epoch <= epoch + 12'd1;
        end else begin
          leak_count <= leak_count + 12'd1;
        end
      end
    end
  end

  // DECODE
  // Channel registers sit at 0x100 x (C + 1), counters at 0x4000 + 0x400 x C and the log at 0x8000 + 0x800 x C.
  always_comb begin
    if (access_address[13]) begin
      address_channel = access_address[10:9];
    end else if (access_address[12]) begin
      address_channel = access_address[9:8];
    end else begin
      address_channel = access_address[7:6] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      select_global <= 1'b0;
      select_channel <= 1'b0;
      select_ram <= 1'b0;
      channel <= '0;
      register_index <= '0;
      ram_log <= 1'b0;
      ram_index <= '0;
      ram_half <= 1'b0;
    end else begin
      decode_valid <= access_valid;
      if (access_valid) begin
        select_global <= access_address[13:6] == 8'd0;
        select_channel <= access_address[13:12] == 2'b00 && access_address[8:6] != 3'd0;
        select_ram <= access_address[13:12] != 2'b00;
        channel <= address_channel;
        register_index <= access_address[2:0];
        ram_log <= access_address[13];
        ram_index <= access_address[13] ? access_address[8:1] : access_address[7:0];
        ram_half <= access_address[0];
      end
    end
  end

  // READ MULTIPLEXERS
  always_comb begin
    case (register_index)
      3'd0: global_read_data = IDENTIFIER;
      3'd1: global_read_data = {30'd0, irq_enable};
      3'd2: global_read_data = {30'd0, repair_overflow, repair_entries != 5'd0};
      3'd3: global_read_data = {20'd0, leak_interval};
      3'd4: global_read_data = timestamp;
      3'd5: global_read_data = repair_head;
      3'd6: global_read_data = '0;
      default: global_read_data = {repair_refused, 7'd0, repair_overflow, 3'd0, repair_entries};
    endcase
  end

  always_comb begin
    case (register_index)
      3'd0: channel_read_data = {29'd0, control[channel]};
      3'd1: channel_read_data = {15'd0, channel_status[channel]};
      3'd2: channel_read_data = {4'd0, cfg_tx_map[channel]};
      3'd3: channel_read_data = {4'd0, cfg_rx_map[channel]};
      3'd4: channel_read_data = {16'd0, threshold[channel]};
      3'd5: channel_read_data = {16'd0, log_drops[channel]};
      3'd6: channel_read_data = {16'd0, count_drops[channel]};
      default: channel_read_data = {24'd0, log_pointer[channel]};
    endcase
  end

  // EXECUTE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      access_read_data <= '0;
      ram_request <= '0;
      ram_pending <= 1'b0;
      irq_enable <= '0;
      leak_interval <= 12'h0FF;
      control <= {4{3'b011}};
      cfg_tx_map <= {4{28'hFFF_FFFF}};
      cfg_rx_map <= {4{28'hFFF_FFFF}};
      threshold <= {4{16'd100}};
      log_drops_clear <= '0;
      count_drops_clear <= '0;
      repair_pop <= 1'b0;
      repair_overflow_clear <= 1'b0;
    end else begin
      access_done <= 1'b0;
      log_drops_clear <= '0;
      count_drops_clear <= '0;
      repair_pop <= 1'b0;
      repair_overflow_clear <= 1'b0;

      if (decode_valid && select_ram) begin
        ram_request[channel] <= 1'b1;
        ram_pending <= 1'b1;
      end

      if (ram_pending && ram_done[channel]) begin
        ram_request <= '0;
        ram_pending <= 1'b0;
        access_done <= 1'b1;
        access_read_data <= ram_read_data[channel];
      end

      if (decode_valid && select_global) begin
        access_done <= 1'b1;
        access_read_data <= global_read_data;
        if (access_write) begin
          case (register_index)
            3'd1: irq_enable <= access_write_data[1:0];
            3'd3: leak_interval <= access_write_data[11:0];
            3'd6: repair_pop <= 1'b1;
            3'd7: repair_overflow_clear <= access_write_data[8];
            default: ;
          endcase
        end
      end

      // No legal address selects nothing, but an access captured while the request fell can
      // carry any address. It is answered with zero and writes nothing, so the bridge never hangs.
      if (decode_valid && !select_global && !select_channel && !select_ram) begin
        access_done <= 1'b1;
        access_read_data <= '0;
      end

      if (decode_valid && select_channel) begin
        access_done <= 1'b1;
        access_read_data <= channel_read_data;
        if (access_write) begin
          case (register_index)
            3'd0: control[channel] <= access_write_data[2:0];
            3'd2: cfg_tx_map[channel] <= access_write_data[27:0];
            3'd3: cfg_rx_map[channel] <= access_write_data[27:0];
            3'd4: threshold[channel] <= access_write_data[15:0];
            3'd5: log_drops_clear[channel] <= 1'b1;
            3'd6: count_drops_clear[channel] <= 1'b1;
            default: ;
          endcase
        end
      end
    end
  end

  // CHANNEL CONTROL
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cfg_tx_enable[c] = control[c][0];
      cfg_rx_enable[c] = control[c][1];
      cfg_rx_train[c] = control[c][2];
    end
  end

  // INTERRUPT CONDITION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_request <= 1'b0;
    end else begin
      irq_request <= (irq_enable[0] && repair_entries != 5'd0) || (irq_enable[1] && repair_overflow);
    end
  end

endmodule
