// Self-checking top-level testbench of Whirligig-ECC with a TSV stack model.
`timescale 1ns / 1ps

module whirligig_tb;
  import whirligig_model_pkg::*;

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    period;
  real    core_high;
  real    core_low;
  real    watchdog_ns;
  bit     write_sweep = 0;           // the AHB run's counter write sweep, on RTL with the write hold
  bit     settings_ready = 0;

  // DUT PORTS
  logic [3:0]   host_wr_valid;
  logic [3:0]   host_wr_ready;
  logic [511:0] host_wr_data;
  logic [3:0]   host_rd_valid;
  logic [511:0] host_rd_data;
  logic [7:0]   host_rd_error;
  logic [591:0] tsv_tx_data;
  logic [7:0]   tsv_tx_fclk;
  logic [591:0] tsv_rx_data;
  logic [7:0]   tsv_rx_strb;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         ahb_hresetn;
  logic         scan_en;
  logic [31:0]  scan_in;
  logic [31:0]  scan_out;

  whirligig dut (
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_data  (host_wr_data),
    .host_rd_valid (host_rd_valid),
    .host_rd_data  (host_rd_data),
    .host_rd_error (host_rd_error),
    .tsv_tx_data   (tsv_tx_data),
    .tsv_tx_fclk   (tsv_tx_fclk),
    .tsv_rx_data   (tsv_rx_data),
    .tsv_rx_strb   (tsv_rx_strb),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Single slave, so its own HREADYOUT is the bus HREADY
  assign ahb_hready = ahb_hreadyout;

  // FAILURES
  int errors = 0;
  int printed = 0;
  int kinds [string];

  string failures [$];

  function automatic void fail(string message);
    errors++;
    failures.push_back($sformatf("MISMATCH at %0t ps cycle %0d: %s", $realtime, cycle, message));
  endfunction

  // Prints the first few failures of each kind, a kind being the first three words without digits.
  initial begin
    string message;
    string kind;
    string word;
    int    words;
    bit    numeric;
    forever begin
      wait (failures.size() != 0);
      message = failures.pop_front();
      kind = "";
      word = "";
      words = 0;
      numeric = 0;
      for (int i = 0; i <= message.len() && words < 7; i++) begin
        if (i == message.len() || message[i] == " ") begin
          if (word.len() != 0 && !numeric) begin
            kind = {kind, " ", word};
            words++;
          end
          word = "";
          numeric = 0;
        end else begin
          word = {word, message.substr(i, i)};
          if (message[i] >= "0" && message[i] <= "9") begin
            numeric = 1;
          end
        end
      end
      if (!kinds.exists(kind)) begin
        kinds[kind] = 0;
      end
      kinds[kind]++;
      if (kinds[kind] <= 3 && printed < 200) begin
        printed++;
        $display("%s", message);
      end
    end
  end

  // CLOCKS
  longint cycle = 0;
  int     hclk_edges = 0;            // hclk rising edges since ahb_hresetn rose
  real    last_rise = 0.0;
  real    hclk_phase;

  initial begin
    core_clk = 1'b0;
    wait (settings_ready);
    forever begin
      #(core_low);
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    last_rise = $realtime;
  end

  always @(posedge hclk) begin
    if (ahb_hresetn === 1'b1) begin
      hclk_edges = hclk_edges + 1;
    end else begin
      hclk_edges = 0;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (settings_ready);
    #(hclk_phase);
    forever begin
      #2.0;
      hclk = 1'b1;
      #2.0;
      hclk = 1'b0;
    end
  end

  // BENCH STATE
  localparam int RESET_ACTS = 16;    // cycles after assertion by which a reset has reached every output
  localparam int CHANNEL_RESET_EDGE = 4;  // core_clk edge after core_rst_n rises at which a channel leaves reset
  bit          judging = 0;          // reset has acted, outputs are checked
  bit          core_in_reset = 0;
  longint      release_cycle = 0;    // first cycle after the last core reset
  longint      reset_cycle = 0;      // cycle of the last core reset assertion
  logic [27:0] tx_map [4];
  logic [27:0] rx_map [4];
  int          leak_interval = 255;
  event_unit_model   units [4];
  repair_queue_model requests;
  bit          model_counters = 0;   // events are sparse enough for exact counter results

  // STACK MODEL: RECEIVE SIDE
  real         strobe_phase [8];
  real         strobe_high;
  real         strobe_low;
  real         half_high;            // whole picoseconds, so that a burst keeps the strobe's phase
  real         half_low;
  bit          strobe_run [8];
  logic        strobe_line [8];
  logic [73:0] rx_lanes [8];
  int          iteration [8];
  int          skew [8];
  int          edges_since_release [8];
  int          domain_edges [8];     // strobe edges since the channel left reset
  bit          domain_reset [8];     // the strobe domain's reset synchronizer has acted since power-up
  longint      fourth_edge_cycle [8];
  logic [73:0] rx_always_flip [8];
  logic [71:0] rx_code_flip [8];     // codeword bits flipped before the lanes are spread
  bit          quiet_group [8];      // all-zero data and filler, so that either map decodes a lone flip alike
  bit          map_either [8];       // the receive side may still read with alternate_slots
  logic [13:0] alternate_slots [8];
  int          burst_periods [8];    // strobe periods left with a second edge each
  logic [73:0] plan_mask [8][1024];
  int          plan_beat [8][1024];

  // Beats sent, by beat index modulo 64
  int          ring_beat [8][64];
  real         ring_time [8][64];
  longint      ring_cycle [8][64];   // core_clk edges so far at the beat's strobe edge
  logic [63:0] ring_data [8][64];
  bit          ring_error [8][64];
  event_t      ring_event [8][64];
  event_t      ring_alternate [8][64];  // event of the beat read through alternate_slots
  bit          ring_captured [8][64];

  // Loopback: codewords the stack stored, with the beat that returns them
  int          loopback_mode [4];    // 0 off, 1 tagged beats, 2 every beat
  int          loop_beat [8][$];
  logic [71:0] loop_word [8][$];
  logic [73:0] tx_stuck_one [8];
  longint      loop_tag_cycle [4];
  int          loop_tag_beat [4];
  int          loop_last_beat [4];

  for (genvar n = 0; n < 8; n++) begin : stack_group
    assign tsv_rx_data[74 * n +: 74] = rx_lanes[n];
    assign tsv_rx_strb[n] = strobe_line[n];

    initial begin
      strobe_line[n] = 1'b0;
      rx_lanes[n] = '0;
      wait (settings_ready);
      #(strobe_phase[n]);
      forever begin
        if (burst_periods[n] > 0) begin

          // Twice the rate, with edges a quarter period either side of the usual one
          burst_periods[n]--;
          stack_send(n);
          #(half_low);
          if (strobe_run[n]) begin
            strobe_line[n] = 1'b1;
            stack_edge(n);
          end
          #(strobe_low - half_low);
          strobe_line[n] = 1'b0;
          stack_send(n);
          #(half_high);
          if (strobe_run[n]) begin
            strobe_line[n] = 1'b1;
            stack_edge(n);
          end
          #(strobe_high - half_high);
        end else begin
          stack_send(n);
          #(strobe_low);
          if (strobe_run[n]) begin
            strobe_line[n] = 1'b1;
            stack_edge(n);
          end
          #(strobe_high);
        end
        strobe_line[n] = 1'b0;
      end
    end
  end

  function automatic logic [63:0] stack_data(int group, int beat);
    logic [63:0] value;
    logic [63:0] noise;
    noise = mix({32'(seed), 16'(group), 16'h5A17} ^ 64'(beat));
    value = {32'(beat), noise[31:0]};
    if (value[31:0] == 0) begin
      value[0] = 1'b1;
    end
    return value;
  endfunction

  task automatic stack_send(int n);
    int          beat;
    int          slot;
    logic [71:0] codeword;
    logic [73:0] lanes;
    logic [13:0] slots;
    decode_t     decoded;
    logic [63:0] filler_low;
    logic [63:0] filler_high;

    iteration[n]++;
    beat = iteration[n] - skew[n];
    slots = group_slots(rx_map[n / 2], n % 2);

    while (loop_beat[n].size() != 0 && loop_beat[n][0] < beat) begin
      void'(loop_beat[n].pop_front());
      void'(loop_word[n].pop_front());
    end
    if (loop_beat[n].size() != 0 && loop_beat[n][0] == beat) begin
      void'(loop_beat[n].pop_front());
      codeword = loop_word[n].pop_front();
    end else if (quiet_group[n]) begin
      codeword = '0;
    end else begin
      codeword = encode(stack_data(n, beat));
    end
    codeword = codeword ^ rx_code_flip[n];

    filler_low = quiet_group[n] ? '0 : mix({32'(seed), 32'(beat)} + 64'(n));
    filler_high = quiet_group[n] ? '0 : mix(filler_low);
    lanes = spread(codeword, slots, {filler_high[9:0], filler_low});
    lanes = lanes ^ rx_always_flip[n];
    if (plan_beat[n][beat & 1023] == beat) begin
      lanes = lanes ^ plan_mask[n][beat & 1023];
    end
    rx_lanes[n] = lanes;

    decoded = decode(gather(lanes, slots));
    slot = beat & 63;
    ring_beat[n][slot] = beat;
    ring_data[n][slot] = decoded.data;
    ring_error[n][slot] = decoded.uncorrectable;
    ring_event[n][slot] = beat_event(decoded, slots);
    ring_alternate[n][slot] = ring_event[n][slot];
    if (map_either[n]) begin
      ring_alternate[n][slot] = beat_event(decode(gather(lanes, alternate_slots[n])), alternate_slots[n]);
    end
    ring_captured[n][slot] = 0;
  endtask

  task automatic stack_edge(int n);
    int slot;
    slot = (iteration[n] - skew[n]) & 63;
    ring_time[n][slot] = $realtime;
    ring_cycle[n][slot] = cycle;
    ring_captured[n][slot] = 1;
    if (core_in_reset && cycle >= reset_cycle + RESET_ACTS) begin
      domain_reset[n] = 1;
    end
    if (core_rst_n === 1'b1 && !core_in_reset) begin
      edges_since_release[n]++;
      if (cycle >= release_cycle + CHANNEL_RESET_EDGE - 1) begin
        domain_edges[n]++;
        if (domain_edges[n] == 4) begin
          fourth_edge_cycle[n] = cycle;
        end
      end
    end
  endtask

  function automatic int current_beat(int n);
    return iteration[n] - skew[n];
  endfunction

  // Plans a lane mask on beat `beat` of group n.
  function automatic void plan_error(int n, int beat, logic [73:0] mask);
    plan_beat[n][beat & 1023] = beat;
    plan_mask[n][beat & 1023] = mask;
  endfunction

  function automatic logic [73:0] lane_mask(int lane);
    logic [73:0] mask;
    mask = '0;
    mask[lane] = 1'b1;
    return mask;
  endfunction

  // HOST WRITE SIDE
  int           host_mode [4];       // 0 idle, 1 every cycle, 2 random
  logic [127:0] host_script [4][$];
  bit           host_store [4];
  bit           host_taken [4];      // the beat on the port is taken at the next edge
  int           host_count [4];
  int           tx_seq [4];

  // Expected transmit beats per lane group
  logic [63:0]  tx_expect_data [8][$];
  longint       tx_expect_cycle [8][$];
  int           tx_expect_seq [8][$];
  bit           tx_expect_store [8][$];
  longint       tx_lenient_until [8];
  int           tx_last_seq [8];
  int           tx_captures [8];
  longint       tx_launched [8];
  bit           ready_low_check [4];
  longint       ready_low_from [4];

  function automatic logic [127:0] host_beat(int channel);
    logic [127:0] value;
    host_count[channel]++;
    value = {mix({16'(seed), 8'(channel), 8'd1, 32'(host_count[channel])}),
             mix({16'(seed), 8'(channel), 8'd0, 32'(host_count[channel])})};
    if (value[63:0] == 0) begin
      value[0] = 1'b1;
    end
    if (value[127:64] == 0) begin
      value[64] = 1'b1;
    end
    return value;
  endfunction

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      host_drive(c);
    end
  end

  // Drives the beat for the next edge, then records it if that edge accepts it.
  task automatic host_drive(int c);
    logic [63:0] coin;
    coin = mix(64'(cycle * 4 + c) ^ 64'(seed));

    if (host_taken[c] || host_wr_valid[c] !== 1'b1) begin
      host_store[c] = 0;
      if (host_script[c].size() != 0) begin
        host_wr_data[128 * c +: 128] = host_script[c].pop_front();
        host_wr_valid[c] = 1'b1;
        host_store[c] = 1;
      end else if (host_mode[c] == 1 || (host_mode[c] == 2 && coin[5])) begin
        host_wr_data[128 * c +: 128] = host_beat(c);
        host_wr_valid[c] = 1'b1;
      end else begin
        host_wr_valid[c] = 1'b0;
      end
    end

    // Ready comes from a register, so its value now holds at the next edge.
    host_taken[c] = host_wr_valid[c] === 1'b1 && host_wr_ready[c] === 1'b1;
    if (host_taken[c]) begin
      for (int g = 0; g < 2; g++) begin
        tx_expect_data[2 * c + g].push_back(host_wr_data[128 * c + 64 * g +: 64]);
        tx_expect_cycle[2 * c + g].push_back(cycle + 1);
        tx_expect_seq[2 * c + g].push_back(tx_seq[c]);
        tx_expect_store[2 * c + g].push_back(host_store[c]);
      end
      tx_seq[c]++;
    end

    if (judging && ready_low_check[c] && cycle >= ready_low_from[c] && host_wr_ready[c] !== 1'b0) begin
      fail($sformatf("host_wr_ready[%0d] is %b while transmit is stopped or in reset", c, host_wr_ready[c]));
    end
  endtask

  // STACK MODEL: TRANSMIT SIDE
  for (genvar n = 0; n < 8; n++) begin : stack_capture
    always @(posedge tsv_tx_fclk[n]) begin
      stack_receive(n);
    end
  end

  task automatic stack_receive(int n);
    int          c;
    logic [73:0] lanes;
    logic [13:0] slots;
    logic [71:0] codeword;
    logic [63:0] data;
    bit          lenient;

    c = n / 2;
    tx_captures[n]++;
    if (!judging) begin
      return;
    end
    lanes = tsv_tx_data[74 * n +: 74];
    slots = group_slots(tx_map[c], n % 2);
    lenient = cycle <= tx_lenient_until[n];
    codeword = gather(lanes, slots);
    data = codeword[63:0];

    if (!lenient && ((lanes & idle_lanes(slots)) != 0 || $isunknown(lanes))) begin
      fail($sformatf("group %0d drives %h on lanes that carry no codeword bit", n, lanes & idle_lanes(slots)));
    end
    if (!lenient && syndrome(codeword) != 0) begin
      fail($sformatf("group %0d launches an invalid codeword %h", n, codeword));
    end

    if (data == 0) begin
      tx_last_seq[n] = -1;
      if (!lenient && tx_expect_cycle[n].size() != 0 && cycle - tx_expect_cycle[n][0] >= WRITE_LATENCY_MAX) begin
        fail($sformatf("group %0d beat accepted at cycle %0d not launched by cycle %0d", n, tx_expect_cycle[n][0], cycle));
        drop_expected_tx(n);
      end
      return;
    end

    if (tx_expect_data[n].size() == 0 || tx_expect_data[n][0] != data) begin
      if (!lenient) begin
        fail($sformatf("group %0d launches %h, expected %s", n, data,
                       tx_expect_data[n].size() ? $sformatf("%h", tx_expect_data[n][0]) : "an idle beat"));
      end
      tx_last_seq[n] = -2;
      return;
    end

    if (cycle - tx_expect_cycle[n][0] > WRITE_LATENCY_MAX) begin
      fail($sformatf("group %0d write latency %0d cycles", n, cycle - tx_expect_cycle[n][0]));
    end
    if (cycle - tx_expect_cycle[n][0] > worst_write_latency) begin
      worst_write_latency = cycle - tx_expect_cycle[n][0];
    end
    if (cycle - tx_expect_cycle[n][0] < 1) begin
      fail($sformatf("group %0d launched a beat in its own accepting cycle", n));
    end
    tx_last_seq[n] = tx_expect_seq[n][0];
    tx_launched[n]++;

    if (loopback_mode[c] == 2 || (loopback_mode[c] == 1 && tx_expect_store[n][0])) begin
      loop_store(n, gather(lanes | tx_stuck_one[n], slots));
    end
    drop_expected_tx(n);
  endtask

  function automatic void drop_expected_tx(int n);
    void'(tx_expect_data[n].pop_front());
    void'(tx_expect_cycle[n].pop_front());
    void'(tx_expect_seq[n].pop_front());
    void'(tx_expect_store[n].pop_front());
  endfunction

  // Both halves of one launch return on the same stack beat.
  function automatic void loop_store(int n, logic [71:0] codeword);
    int c;
    int beat;
    c = n / 2;
    if (loop_tag_cycle[c] != cycle) begin
      beat = current_beat(2 * c);
      if (current_beat(2 * c + 1) > beat) begin
        beat = current_beat(2 * c + 1);
      end
      beat = beat + 3;
      if (beat <= loop_last_beat[c]) begin
        beat = loop_last_beat[c] + 1;
      end
      loop_last_beat[c] = beat;
      loop_tag_cycle[c] = cycle;
      loop_tag_beat[c] = beat;
    end
    loop_beat[n].push_back(loop_tag_beat[c]);
    loop_word[n].push_back(codeword);
  endfunction

  // Pairing, forwarded clock and reset flushing, once per cycle
  always @(posedge core_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (judging && tx_captures[n] != 1 && cycle > reset_cycle + 4) begin
        fail($sformatf("tsv_tx_fclk[%0d] rose %0d times in one cycle", n, tx_captures[n]));
      end
      tx_captures[n] = 0;
      if (cycle == tx_lenient_until[n]) begin
        while (tx_expect_data[n].size() != 0) begin
          drop_expected_tx(n);
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (judging && cycle > tx_lenient_until[2 * c] && tx_last_seq[2 * c] != tx_last_seq[2 * c + 1]) begin
        fail($sformatf("channel %0d groups launched beats %0d and %0d together", c, tx_last_seq[2 * c], tx_last_seq[2 * c + 1]));
      end
    end
  end

  // HOST READ SCOREBOARD
  bit     running [4];
  int     read_index [4][2];
  bit     start_ok [4];          // receive enabled as the bench sees it
  bit     reset_start [4];       // the next start is the first after a core reset
  bit     stop_ok [4];           // a stop of the stream is expected or tolerated
  bit     suspend_data [4];      // a strobe stopped under a running stream
  bit     glitched [4];          // a strobe burst has moved the fill, so the latency is not judged
  longint delivered [4];
  longint last_delivery [4];     // cycle of the last beat delivered
  real    worst_latency;
  int     worst_write_latency;

  // Receive training as the bench follows it
  bit     train_armed [4];
  longint train_match [4][2];
  bit     train_done [4];
  bit     train_failed [4];
  bit     aligned [4];
  int     lag [4];               // read_index of group 1 less that of group 0, once aligned
  logic [1:0] group_offset [4];
  int     repeat_group [4];
  longint repeat_deadline [4];
  int     expected_offset [4];

  // Expected log entries: fields [35:0], delivery cycle or -1
  logic [35:0] expect_entry [4][$];
  longint      expect_cycle [4][$];
  bit          expect_either [4][$];  // the event may stand in either group's field
  logic [35:0] expect_alternate [4][int];  // another entry allowed at that index, for a beat read with either map
  int          expect_total [4];
  longint      corrected_total [4];
  longint      entry_total [4];

  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      check_read(c);
    end
  end

  function automatic int find_beat(int n, logic [63:0] data);
    int newest;
    newest = current_beat(n);
    for (int beat = newest; beat > newest - 40; beat--) begin
      if (ring_beat[n][beat & 63] == beat && ring_captured[n][beat & 63] && ring_data[n][beat & 63] == data) begin
        return beat;
      end
    end
    return -1000000;
  endfunction

  function automatic bit stream_may_start(int c);
    return start_ok[c] && core_rst_n === 1'b1 && edges_since_release[2 * c] >= 2 && edges_since_release[2 * c + 1] >= 2;
  endfunction

  task automatic check_read(int c);
    logic [127:0] data;
    logic [1:0]   error;
    event_t       found [2];
    event_t       alternate [2];

    if (!judging) begin
      return;
    end
    data = host_rd_data[128 * c +: 128];
    error = host_rd_error[2 * c +: 2];

    if (host_rd_valid[c] !== 1'b1) begin
      if (host_rd_valid[c] !== 1'b0) begin
        fail($sformatf("host_rd_valid[%0d] is %b", c, host_rd_valid[c]));
      end
      if ((data !== '0 || error !== '0) && !(core_in_reset && cycle <= reset_cycle + RESET_ACTS)) begin
        fail($sformatf("channel %0d read data %h error %b while host_rd_valid is 0", c, data, error));
      end
      if (running[c]) begin
        running[c] = 0;
        if (!stop_ok[c]) begin
          fail($sformatf("channel %0d read stream stopped unexpectedly", c));
        end
      end
      return;
    end

    if (core_in_reset && cycle > reset_cycle + RESET_ACTS) begin
      fail($sformatf("channel %0d delivers beats during core reset", c));
    end
    delivered[c]++;
    last_delivery[c] = cycle;
    if (!running[c]) begin
      if (!stream_may_start(c)) begin
        fail($sformatf("channel %0d read stream started before its receive side was released", c));
      end
      running[c] = 1;
      aligned[c] = 0;
      lag[c] = 0;
      group_offset[c] = 2'b00;
      repeat_group[c] = -1;
      train_match[c][0] = -1;
      train_match[c][1] = -1;
      train_done[c] = 0;
      for (int g = 0; g < 2; g++) begin
        read_index[c][g] = find_beat(2 * c + g, data[64 * g +: 64]);
        if (read_index[c][g] < 0 && !suspend_data[c]) begin
          fail($sformatf("channel %0d group %0d first beat %h is no beat the stack sent", c, g, data[64 * g +: 64]));
        end
      end
      if ((read_index[c][0] - read_index[c][1] > 1 || read_index[c][1] - read_index[c][0] > 1) && !suspend_data[c]) begin
        fail($sformatf("channel %0d starts with halves of beats %0d and %0d", c, read_index[c][0], read_index[c][1]));
      end
      check_start(c);
    end else begin
      for (int g = 0; g < 2; g++) begin
        int n;
        int slot;
        n = 2 * c + g;
        slot = read_index[c][g] & 63;
        if (repeat_group[c] == g && ring_data[n][slot] == data[64 * g +: 64] && ring_beat[n][slot] == read_index[c][g]) begin
          repeat_group[c] = -1;
          if (!aligned[c]) begin
            aligned[c] = 1;
            lag[c] = 0;
          end else begin
            lag[c] += g == 0 ? 1 : -1;
          end
        end else begin
          read_index[c][g]++;
        end
      end
    end

    if (suspend_data[c]) begin
      return;
    end

    for (int g = 0; g < 2; g++) begin
      int  n;
      int  slot;
      real latency;
      n = 2 * c + g;
      slot = read_index[c][g] & 63;
      found[g] = no_event();
      alternate[g] = no_event();
      if (ring_beat[n][slot] != read_index[c][g] || !ring_captured[n][slot]) begin
        fail($sformatf("channel %0d group %0d delivers beat %0d that the stack never strobed", c, g, read_index[c][g]));
        continue;
      end
      if (data[64 * g +: 64] !== ring_data[n][slot] || error[g] !== ring_error[n][slot]) begin
        fail($sformatf("channel %0d group %0d beat %0d: read %h error %b, expected %h error %b", c, g, read_index[c][g],
                       data[64 * g +: 64], error[g], ring_data[n][slot], ring_error[n][slot]));
      end
      latency = (last_rise - ring_time[n][slot]) / period;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > READ_LATENCY_MAX + 0.001 && !glitched[c]) begin
        fail($sformatf("channel %0d group %0d read latency %0.2f cycles", c, g, latency));
      end
      found[g] = ring_event[n][slot];
      alternate[g] = ring_alternate[n][slot];
      if (train_armed[c] && !train_done[c] && train_match[c][g] < 0 && data[64 * g +: 64] == TRAINING_PATTERN) begin
        train_match[c][g] = cycle;
      end
    end

    if (aligned[c] && read_index[c][1] - read_index[c][0] != lag[c]) begin
      fail($sformatf("channel %0d delivers halves of beats %0d and %0d after training, expected %0d apart", c, read_index[c][0], read_index[c][1], lag[c]));
    end
    if (repeat_group[c] >= 0 && cycle > repeat_deadline[c]) begin
      fail($sformatf("channel %0d group %0d never repeated a beat after training", c, repeat_group[c]));
      repeat_group[c] = -1;
    end
    training_step(c);

    if (found[0].valid || found[1].valid) begin
      if (event_field(alternate[0]) != event_field(found[0]) || event_field(alternate[1]) != event_field(found[1])) begin
        expect_alternate[c][expect_entry[c].size()] = {event_field(alternate[1]), event_field(alternate[0])};
      end
      expect_entry[c].push_back({event_field(found[1]), event_field(found[0])});
      expect_cycle[c].push_back(cycle);
      expect_either[c].push_back(0);
      expect_total[c]++;
      for (int g = 0; g < 2; g++) begin
        if (found[g].valid && found[g].kind == EVENT_CORRECTED) begin
          corrected_total[c]++;
          if (model_counters) begin
            count_event(c, g, found[g]);
          end
        end
      end
    end
  endtask

  // A start delivers, in each group, the beat written by its strobe edge between core_clk edges
  // D - 4 and D - 3, the newest the core side can see. After a core reset, D is also fixed, six
  // edges after the fourth strobe edge of the later group.
  task automatic check_start(int c);
    longint expected_cycle;

    // The simulator applies an asynchronous reset only on its falling edge, so a strobe that has
    // not run in any reset since power-up can leave its reset synchronizer as it powered up.
    if (reset_start[c] && !(domain_reset[2 * c] && domain_reset[2 * c + 1])) begin
      reset_start[c] = 0;
    end
    if (reset_start[c]) begin
      reset_start[c] = 0;
      if (domain_edges[2 * c] < 4 || domain_edges[2 * c + 1] < 4) begin
        fail($sformatf("channel %0d stream starts after %0d and %0d strobe edges out of reset", c, domain_edges[2 * c], domain_edges[2 * c + 1]));
      end else begin
        expected_cycle = fourth_edge_cycle[2 * c];
        if (fourth_edge_cycle[2 * c + 1] > expected_cycle) begin
          expected_cycle = fourth_edge_cycle[2 * c + 1];
        end
        expected_cycle += 6;
        if (cycle != expected_cycle) begin
          fail($sformatf("channel %0d stream starts at cycle %0d after a core reset, expected %0d", c, cycle, expected_cycle));
        end
      end
    end

    if (suspend_data[c]) begin
      return;
    end
    for (int g = 0; g < 2; g++) begin
      int n;
      int expected;
      n = 2 * c + g;
      expected = -1000000;
      for (int beat = current_beat(n); beat > current_beat(n) - 20; beat--) begin
        if (ring_beat[n][beat & 63] == beat && ring_captured[n][beat & 63] && ring_cycle[n][beat & 63] == cycle - 4) begin
          expected = beat - 1;
        end
      end
      if (read_index[c][g] != expected) begin
        fail($sformatf("channel %0d group %0d starts on beat %0d, expected beat %0d", c, g, read_index[c][g], expected));
      end
    end
  endtask

  // Training outcome once both groups had their chance
  task automatic training_step(int c);
    longint first;
    longint second;
    int     leader;
    if (!train_armed[c] || train_done[c]) begin
      return;
    end
    first = train_match[c][0];
    second = train_match[c][1];
    if (first < 0 && second < 0) begin
      return;
    end
    if ((first < 0 || second < 0) && cycle < (first > second ? first : second) + 2) begin
      return;
    end
    train_done[c] = 1;
    leader = first < second ? 0 : 1;
    if (first >= 0 && second >= 0 && first == second) begin
      if (!aligned[c]) begin
        aligned[c] = 1;
        lag[c] = 0;
      end
      expected_offset[c] = group_offset[c];
    end else if (first >= 0 && second >= 0 && (first - second == 1 || second - first == 1) && !group_offset[c][leader]) begin
      repeat_group[c] = leader;
      group_offset[c][leader] = 1'b1;
      expected_offset[c] = group_offset[c];
      repeat_deadline[c] = cycle + 8;
    end else begin
      train_failed[c] = 1;
      stop_ok[c] = 1;
      start_ok[c] = 0;
    end
  endtask

  // COUNTER AND REQUEST MODEL
  function automatic void count_event(int c, int g, event_t found);
    int       index;
    request_t request;
    index = counter_index(g, found.lane);
    if (units[c].counter_update(index, epoch_at(cycle - release_cycle, leak_interval))) begin
      request.channel = c;
      request.group = g;
      request.lane = found.lane;
      request.position = found.position;
      if (requests.push(request)) begin
        units[c].mark(index);
      end
    end
  endfunction

  // AHB MASTER
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORTED = 2;
  longint ahb_accesses = 0;
  longint ahb_last_cycles = 0;
  longint log_reads_answered = 0;    // AHB reads of the log window answered OKAY
  longint log_reads_failed = 0;      // answered ERROR or abandoned, which may or may not have read

  // One process drives the bus, so every transfer shares its code.
  bit          bus_request = 0;
  bit          bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_write_data;
  logic [2:0]  bus_size;
  bit          bus_immediate;
  int          bus_check;            // 0 none, 1 OKAY, 2 OKAY and the expected data
  logic [31:0] bus_expected;
  logic [31:0] bus_mask;
  logic [31:0] bus_read_data;
  int          bus_response;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response,
                              input bit immediate = 0);
    bus_write = write;
    bus_address = address;
    bus_write_data = write_data;
    bus_size = size;
    bus_immediate = immediate;
    bus_check = 0;
    bus_request = 1;
    wait (!bus_request);
    read_data = bus_read_data;
    response = bus_response;
  endtask

  task automatic bus_checked(bit write, logic [15:0] address, logic [31:0] data, int check,
                             logic [31:0] mask, bit immediate);
    bus_write = write;
    bus_address = address;
    bus_write_data = write ? data : '0;
    bus_size = 3'd2;
    bus_immediate = immediate;
    bus_check = check;
    bus_expected = data;
    bus_mask = mask;
    bus_request = 1;
    wait (!bus_request);
  endtask

  initial begin
    forever begin
      wait (bus_request);
      bus_cycle(bus_write, bus_address, bus_write_data, bus_size, bus_read_data, bus_response, bus_immediate);
      if (!bus_write && register_info(bus_address).access == LOG_WORD) begin
        if (bus_response == OKAY) begin
          log_reads_answered++;
        end else begin
          log_reads_failed++;
        end
      end
      if (bus_check != 0 && bus_response != OKAY) begin
        fail($sformatf("%s of %h answered %0d", bus_write ? "write" : "read", bus_address, bus_response));
      end
      if (bus_check != 0 && !bus_write && $isunknown(bus_read_data)) begin
        fail($sformatf("read of %h returns %h", bus_address, bus_read_data));
      end
      if (bus_check == 2 && (bus_read_data & bus_mask) !== (bus_expected & bus_mask)) begin
        fail($sformatf("register %h reads %h, expected %h under mask %h", bus_address, bus_read_data, bus_expected, bus_mask));
      end
      bus_request = 0;
    end
  end

  task automatic bus_cycle(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                           input logic [2:0] size, output logic [31:0] read_data, output int response,
                           input bit immediate);
    int     waits;
    logic   previous_resp;
    logic   previous_ready;
    longint started;

    read_data = '0;
    response = ABORTED;
    if (!immediate) begin
      @(negedge hclk);
    end
    if (ahb_hresetn !== 1'b1) begin
      return;
    end
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (ahb_hresetn !== 1'b1) begin
        return;
      end
      if (waits > 4000) begin
        fail("AHB slave never became ready");
        return;
      end
    end

    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    started = cycle;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : '0;
    if (ahb_hresetn !== 1'b1) begin
      return;
    end

    previous_resp = 1'b0;
    previous_ready = 1'b1;
    waits = 0;
    forever begin
      if (ahb_hresetn !== 1'b1) begin
        ahb_hwdata = '0;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        response = ahb_hresp === 1'b1 ? ERROR : OKAY;
        if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
          fail($sformatf("HRESP is %b at the end of a transfer to %h", ahb_hresp, address));
        end
        if (response == ERROR && !(previous_resp === 1'b1 && previous_ready === 1'b0)) begin
          fail($sformatf("ERROR response to %h without its first cycle", address));
        end
        @(posedge hclk);
        ahb_hwdata = '0;
        ahb_accesses++;
        ahb_last_cycles = cycle - started;
        return;
      end
      previous_resp = ahb_hresp;
      previous_ready = ahb_hreadyout;
      @(negedge hclk);
      waits++;
      if (waits > 4000) begin
        fail($sformatf("AHB transfer to %h never ended", address));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    bus_checked(1, address, data, 1, '0, 0);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bus_checked(0, address, '0, 1, '0, 0);
    data = bus_read_data;
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    bus_checked(0, address, expected, 2, mask, 0);
  endtask

  // CONFIGURATION THROUGH THE BUS
  task automatic set_control(int c, logic [2:0] value);
    bit rx_on;
    rx_on = value[1];
    reset_start[c] = 0;
    if (rx_on) begin
      start_ok[c] = 1;
    end else begin
      stop_ok[c] = 1;
    end
    if (value[0]) begin
      ready_low_check[c] = 0;
    end
    train_armed[c] = value[2];
    if (value[2]) begin
      train_done[c] = 0;
      train_failed[c] = 0;
      train_match[c][0] = -1;
      train_match[c][1] = -1;
    end
    reg_write(channel_register(c, 'h00), 32'(value));
    if (!value[0]) begin
      ready_low_check[c] = 1;
      ready_low_from[c] = cycle + 3;
    end
    if (!rx_on) begin
      start_ok[c] = 0;
      repeat (4) @(negedge core_clk);
      if (running[c]) begin
        fail($sformatf("channel %0d read stream still runs after receive was disabled", c));
      end
    end
  endtask

  task automatic wait_tx_stopped(int c);
    logic [31:0] status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      reg_read(channel_register(c, 'h04), status);
      if (status[0]) begin
        return;
      end
    end
    fail($sformatf("channel %0d never shows TX_STOPPED", c));
  endtask

  // Maps change only with both directions stopped.
  task automatic set_maps(int c, logic [27:0] transmit, logic [27:0] receive);
    set_control(c, 3'b000);
    wait_tx_stopped(c);
    reg_write(channel_register(c, 'h08), 32'(transmit));
    reg_write(channel_register(c, 'h0C), 32'(receive));
    tx_map[c] = transmit;
    rx_map[c] = receive;
    repeat (8) @(negedge core_clk);
    set_control(c, 3'b011);
    stop_ok[c] = 0;
  endtask

  task automatic set_threshold(int c, int value);
    reg_write(channel_register(c, 'h10), 32'(value));
    units[c].threshold = value;
  endtask

  task automatic set_leak_interval(int value);
    reg_write(16'h000C, 32'(value));
    leak_interval = value;
  endtask

  task automatic wait_ram_clear();
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_read(channel_register(c, 'h04), status);
        if (!status[16]) begin
          break;
        end
        if (attempt == 39) begin
          fail($sformatf("channel %0d RAM clear never ends", c));
        end
      end
    end
  endtask

  task automatic wait_running(int c, int limit = 200);
    for (int i = 0; i < limit; i++) begin
      @(negedge core_clk);
      if (running[c]) begin
        return;
      end
    end
    fail($sformatf("channel %0d read stream did not start", c));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(negedge core_clk);
    if (cycle >= release_cycle + CHANNEL_RESET_EDGE) begin
      for (int n = 0; n < 8; n++) begin
        domain_reset[n] = 1;
      end
    end
    core_rst_n = 1'b0;
    core_in_reset = 1;
    reset_cycle = cycle;
    for (int c = 0; c < 4; c++) begin
      stop_ok[c] = 1;
      start_ok[c] = 0;
      ready_low_check[c] = 1;
      ready_low_from[c] = cycle + RESET_ACTS;
      train_armed[c] = 0;
      aligned[c] = 0;
      repeat_group[c] = -1;
      reset_start[c] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      tx_lenient_until[n] = cycle + RESET_ACTS;
      edges_since_release[n] = 0;
      domain_edges[n] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      tx_map[c] = MAP_UNUSED;
      rx_map[c] = MAP_UNUSED;
    end
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_in_reset = 0;
    release_cycle = cycle + 1;
    for (int n = 0; n < 8; n++) begin
      edges_since_release[n] = 0;
      domain_edges[n] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      start_ok[c] = 1;
      reset_start[c] = 1;
      ready_low_check[c] = 0;
      units[c].clear();
      expect_entry[c].delete();
      expect_cycle[c].delete();
      expect_either[c].delete();
      expect_alternate[c].delete();
      expect_total[c] = 0;
      corrected_total[c] = 0;
      loop_beat[2 * c].delete();
      loop_beat[2 * c + 1].delete();
      loop_word[2 * c].delete();
      loop_word[2 * c + 1].delete();
    end
    requests.clear();
    leak_interval = 255;
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    repeat (length - 1) @(negedge core_clk);
    core_reset_release();
  endtask

  task automatic hclk_reset(int length, bit now = 0);
    if (!now) begin
      @(negedge hclk);
    end
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (length) @(negedge hclk);
    ahb_hresetn = 1'b1;
  endtask

  // The stream may stop around a reset and starts again by itself.
  task automatic settle_after_reset();
    wait_ram_clear();
    for (int c = 0; c < 4; c++) begin
      wait_running(c);
      stop_ok[c] = 0;
    end
  endtask

  // LOG AND COUNTER READBACK
  task automatic read_log_entry(int c, int index, output logic [63:0] entry);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(log_address(c, index), low);
    reg_read(log_address(c, index) + 16'd4, high);
    entry = {high, low};
  endtask

  // Compares `count` entries of a channel's log with the model, after skipping the newest `skip`.
  task automatic check_log(int c, int count, int skip = 0);
    logic [31:0] pointer;
    logic [63:0] entry;
    longint      offset;
    bit          have_offset;
    int          total;
    int          first;

    total = expect_entry[c].size();
    reg_read(channel_register(c, 'h1C), pointer);
    if (pointer[7:0] != 8'(expect_total[c])) begin
      fail($sformatf("channel %0d LOG_POINTER %0d, expected %0d", c, pointer[7:0], expect_total[c] % 256));
    end
    if (count > total - skip) begin
      count = total - skip;
    end
    if (count > LOG_ENTRIES - skip) begin
      count = LOG_ENTRIES - skip;
    end
    have_offset = 0;
    offset = 0;
    first = total - skip - count;
    for (int j = 0; j < count; j++) begin
      int index;
      index = (expect_total[c] - skip - count + j) & 255;
      read_log_entry(c, index, entry);
      if (entry[35:0] !== expect_entry[c][first + j] &&
          !(expect_either[c][first + j] && entry[35:0] === {expect_entry[c][first + j][17:0], expect_entry[c][first + j][35:18]}) &&
          !(expect_alternate[c].exists(first + j) && entry[35:0] === expect_alternate[c][first + j])) begin
        fail($sformatf("channel %0d log entry %0d holds %h, expected %h", c, index, entry[35:0], expect_entry[c][first + j]));
      end
      if (expect_cycle[c][first + j] >= 0) begin
        longint here;
        here = longint'(entry[63:36]) - ((expect_cycle[c][first + j] - release_cycle) & 28'hFFF_FFFF);
        if (!have_offset) begin
          offset = here;
          have_offset = 1;
          if (offset < -12 || offset > 12) begin
            fail($sformatf("channel %0d log timestamp %0d is %0d cycles from the delivery", c, entry[63:36], offset));
          end
        end else if (here != offset) begin
          fail($sformatf("channel %0d log entry %0d timestamp %0d is off by %0d cycles", c, index, entry[63:36], here - offset));
        end
      end
    end
  endtask

  task automatic check_counter(int c, int index, int tolerance = 0);
    logic [31:0] word;
    logic [31:0] expected;
    int          difference;
    reg_read(counter_address(c, index), word);
    expected = counter_read(units[c].counters[index], epoch_at(cycle - release_cycle, leak_interval));
    difference = int'(word[15:0]) - int'(expected[15:0]);
    if (difference > tolerance || difference < -tolerance || word[28] !== expected[28] || word[31:29] !== 3'b000) begin
      fail($sformatf("channel %0d counter %0d reads %h, expected %h", c, index, word, expected));
    end
  endtask

  task automatic write_counter(int c, int index, logic [31:0] data);
    reg_write(counter_address(c, index), data);
    units[c].counters[index] = counter_write(data, epoch_at(cycle - release_cycle, leak_interval));
  endtask

  task automatic check_drops(int c, int log_drops, int count_drops);
    reg_expect(channel_register(c, 'h14), 32'(log_drops));
    reg_expect(channel_register(c, 'h18), 32'(count_drops));
  endtask

  task automatic check_queue();
    reg_expect(16'h001C, requests.status());
    reg_expect(16'h0014, requests.head());
  endtask

  task automatic check_irq(bit expected);
    repeat (6) @(negedge hclk);
    for (int i = 0; i < 4; i++) begin
      @(negedge hclk);
      if (irq !== expected) begin
        fail($sformatf("irq is %b, expected %b", irq, expected));
        return;
      end
    end
  endtask

  // One single-lane error on group n, a few beats ahead
  task automatic inject_single(int n, int lane, int lead = 6);
    plan_error(n, current_beat(n) + lead, lane_mask(lane));
  endtask

  // SRAM ACCESSES
  // The SRAM models count every access of their kind. Counts start once reset has acted, because
  // a netlist's random start can access the RAMs before it.
  longint log_reads_from = 0;
  bit     ram_watch = 0;
  longint ram_reads_seen;
  longint ram_writes_seen;
  int     ram_reads_at [1024];       // counter RAM reads of all units at each core_clk edge, by edge modulo 1024
  int     ram_writes_at [1024];

  typedef struct {
    longint earliest;
    longint latest;
  } ram_read_t;                      // edges at which an AHB access can have read the counter RAM

  // Every log read serves one AHB read of the log window.
  task automatic check_log_reads();
    longint reads;
    reads = fakeram_256x64_reads - log_reads_from;
    if (reads < log_reads_answered || reads > log_reads_answered + log_reads_failed) begin
      fail($sformatf("%0d log RAM reads for %0d AHB log reads answered OKAY and %0d not", reads,
                     log_reads_answered, log_reads_failed));
    end
  endtask

  // The RAM models count at the edge, so the counts have settled by the falling edge.
  always @(negedge core_clk) begin
    if (ram_watch) begin
      ram_reads_at[int'(cycle % 1024)] = int'(fakeram7_256x32_reads - ram_reads_seen);
      ram_writes_at[int'(cycle % 1024)] = int'(fakeram7_256x32_writes - ram_writes_seen);
      ram_reads_seen = fakeram7_256x32_reads;
      ram_writes_seen = fakeram7_256x32_writes;
    end
  end

  function automatic int reads_at(longint at);
    return ram_reads_at[int'(at % 1024)];
  endfunction

  function automatic int writes_at(longint at);
    return ram_writes_at[int'(at % 1024)];
  endfunction

  task automatic watch_counter_ram();
    if (!ram_watch) begin
      ram_reads_seen = fakeram7_256x32_reads;
      ram_writes_seen = fakeram7_256x32_writes;
      ram_watch = 1;
      @(negedge core_clk);
    end
  endtask

  // COUNTER ACCESS TIMES
  // An AHB access of a counter reads the counter RAM once, and its epoch is taken a fixed number of
  // edges later. Without event traffic every other read is a refresh, which the four engines make
  // at the same edge, so the access is the one read that stands apart. An access in a refresh slot
  // moves its own unit's refresh to the next slot, which then stands apart instead, so the access
  // is at that edge or the slot before.
  task automatic timed_counter_access(bit write, int c, int index, logic [31:0] data, output logic [31:0] word,
                                      output ram_read_t edges);
    longint from;
    longint apart;
    int     found;

    watch_counter_ram();
    from = cycle;
    if (write) begin
      reg_write(counter_address(c, index), data);
      word = data;
    end else begin
      reg_read(counter_address(c, index), word);
    end

    found = 0;
    apart = cycle;
    for (longint at = from + 1; at < cycle; at++) begin
      if (reads_at(at) != 0 && reads_at(at) != 4) begin
        apart = at;
        found++;
      end
    end
    if (found != 1) begin
      fail($sformatf("%0d counter RAM reads stand apart from the refreshes during the %s of counter %0d in unit %0d",
                     found, write ? string'("write") : string'("read"), index, c));
    end
    edges.earliest = reads_at(apart - SLOT_CYCLES) == 4 ? apart - SLOT_CYCLES : apart;
    edges.latest = apart;
  endtask

  // Leak epochs between the epochs that two counter accesses took. Epochs begin every
  // 16 x (LEAK_INTERVAL + 1) cycles at a phase that is not assumed.
  function automatic void epochs_between(ram_read_t first, ram_read_t second, output int least, output int most);
    longint length;
    length = 16 * (longint'(leak_interval) + 1);
    least = int'((second.earliest - first.latest) / length);
    most = int'((second.latest - first.earliest + length - 1) / length);
  endfunction

  // COMMON START
  task automatic start_run();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_in_reset = 1;
    reset_cycle = 0;
    wait (settings_ready);
    repeat (RESET_ACTS) @(negedge core_clk);
    judging = 1;
    log_reads_from = fakeram_256x64_reads;
    fork
      begin
        repeat (HCLK_RESET_MIN) @(negedge hclk);
        ahb_hresetn = 1'b1;
      end
      begin
        repeat (CORE_RESET_MIN - RESET_ACTS) @(negedge core_clk);
        core_reset_release();
      end
    join
  endtask

  // TESTS
  task automatic test_workload();
    longint      start_cycle;
    real         start_time;
    real         window;
    longint      sent [8];
    longint      got [4];
    real         lowest;
    real         rate;
    longint      ram_from [4];
    longint      ram_expected;

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();
    wait_cycles(100);

    start_cycle = cycle;
    start_time = $realtime;
    ram_from = '{fakeram7_256x32_reads, fakeram7_256x32_writes, fakeram_256x64_reads, fakeram_256x64_writes};
    for (int n = 0; n < 8; n++) begin
      sent[n] = tx_launched[n];
    end
    for (int c = 0; c < 4; c++) begin
      got[c] = delivered[c];
    end
    wait_cycles(2000);
    window = $realtime - start_time;

    // Without errors or AHB only the refresh reaches the RAMs, one read and one write in 16 cycles
    ram_expected = 4 * (cycle - start_cycle) / 16;
    if (fakeram7_256x32_reads - ram_from[0] != ram_expected || fakeram7_256x32_writes - ram_from[1] != ram_expected ||
        fakeram_256x64_reads != ram_from[2] || fakeram_256x64_writes != ram_from[3]) begin
      fail($sformatf("counter RAMs read %0d and wrote %0d times, log RAMs %0d and %0d, in %0d cycles",
                     fakeram7_256x32_reads - ram_from[0], fakeram7_256x32_writes - ram_from[1],
                     fakeram_256x64_reads - ram_from[2], fakeram_256x64_writes - ram_from[3], cycle - start_cycle));
    end
    lowest = 1.0e9;
    for (int n = 0; n < 8; n++) begin
      rate = real'(tx_launched[n] - sent[n]) * 128.0 / window;
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    for (int c = 0; c < 4; c++) begin
      rate = real'(delivered[c] - got[c]) * 128.0 / window;
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("FIGURE link_gbps %0.2f", lowest);
    $display("window %0d cycles, worst read latency %0.2f cycles", cycle - start_cycle, worst_latency);

    // Running streams keep their fill inside the slip margin
    for (int c = 0; c < 4; c++) begin
      logic [31:0] status;
      reg_read(channel_register(c, 'h04), status);
      if (status[1] !== 1'b1 || status[0] !== 1'b0 || status[11:8] > 4 || status[15:12] > 4) begin
        fail($sformatf("channel %0d STATUS %h under full traffic", c, status));
      end
    end

    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
      check_log(c, 0);
      check_drops(c, 0, 0);
    end
    check_queue();
    wait_cycles(20);
  endtask

  task automatic test_errors();
    int          beat [8];
    logic [27:0] transmit [4];
    logic [27:0] receive [4];

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();
    set_leak_interval(12'hFFF);
    transmit[0] = make_map(10, 20, 41, 127);
    receive[0] = make_map(10, 20, 5, 60);
    transmit[1] = make_map(0, 127, 71, 127);
    receive[1] = make_map(5, 127, 127, 73);
    transmit[2] = make_map(72, 73, 36, 36);
    receive[2] = make_map(10, 60, 0, 1);
    transmit[3] = make_map(3, 50, 100, 1);
    receive[3] = make_map(73, 72, 36, 36);
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 0);
      set_maps(c, transmit[c], receive[c]);
    end
    for (int c = 0; c < 4; c++) begin
      wait_running(c);
    end
    model_counters = 1;

    // Singles on every lane, then doubles
    for (int n = 0; n < 8; n++) begin
      beat[n] = current_beat(n) + 8;
    end
    for (int s = 0; s < 74; s++) begin
      for (int n = 0; n < 8; n++) begin
        plan_error(n, beat[n] + 6 * s, lane_mask((s + 7 * n) % 74));
      end
    end
    wait_cycles(6 * 74 + 20);
    for (int n = 0; n < 8; n++) begin
      beat[n] = current_beat(n) + 8;
    end
    for (int s = 0; s < 24; s++) begin
      for (int n = 0; n < 8; n++) begin
        plan_error(n, beat[n] + 6 * s, lane_mask((3 * s + n) % 74) | lane_mask((3 * s + n + 29) % 74));
      end
    end
    wait_cycles(6 * 24 + 30);

    for (int c = 0; c < 4; c++) begin
      check_log(c, expect_total[c]);
      check_drops(c, 0, 0);
      for (int i = 0; i < 6; i++) begin
        check_counter(c, counter_index(i % 2, (11 * i + 5 * c) % 74));
      end
      check_counter(c, 100);
    end
    check_queue();

    // A full counter stays full
    write_counter(0, counter_index(0, 30), 32'hFFFF);
    inject_single(0, 30);
    wait_cycles(30);
    check_counter(0, counter_index(0, 30));

    // Every channel through a set of maps
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < 4; c++) begin
        set_maps(c, sweep_map((round + c) % 6, 0), sweep_map((round + c) % 6, 1));
      end
      for (int c = 0; c < 4; c++) begin
        wait_running(c);
      end
      for (int n = 0; n < 8; n++) begin
        beat[n] = current_beat(n) + 8;
        for (int s = 0; s < 4; s++) begin
          plan_error(n, beat[n] + 5 * s, lane_mask((round + 17 * s + 5 * n) % 74));
        end
      end
      wait_cycles(5 * 4 + 30);
      for (int c = 0; c < 4; c++) begin
        check_log(c, 4);
      end
    end

    map_under_errors();
  endtask

  // An RX_MAP write under a stream with an error in every beat. Group 0 of channel 0 sends all-zero
  // beats with codeword bit 45 flipped, so a beat read with either map is corrected and its event
  // names the lane that carried the flip: lane 45 while slot A is 127, lane 46 once it is 3. The
  // syndrome depends on the map that read the beat. The stack moves to the new map when the write
  // is answered, by which time the channel reads with it, and beats sent from shortly before the
  // write until then may be read with either map.
  task automatic map_under_errors();
    logic [27:0] moved;
    int          logged;

    model_counters = 0;
    moved = make_map(3, 127, 127, 127);
    set_maps(0, MAP_UNUSED, MAP_UNUSED);
    wait_running(0);
    quiet_group[0] = 1;
    alternate_slots[0] = group_slots(moved, 0);
    map_either[0] = 1;
    rx_code_flip[0] = 72'd1 << 45;
    logged = expect_total[0];
    wait_cycles(8);
    reg_write(channel_register(0, 'h0C), 32'(moved));
    rx_map[0] = moved;
    map_either[0] = 0;
    wait_cycles(6);
    rx_code_flip[0] = '0;
    wait_cycles(10);
    quiet_group[0] = 0;
    check_log(0, expect_total[0] - logged);
  endtask

  // Maps with slots at the ends, side by side, repeated and in either order
  function automatic logic [27:0] sweep_map(int index, bit receive);
    case (index)
      0: return receive ? make_map(1, 0, 60, 5) : make_map(127, 30, 3, 30);
      1: return receive ? make_map(0, 0, 127, 73) : make_map(73, 72, 0, 1);
      2: return receive ? make_map(71, 1, 1, 0) : make_map(1, 0, 73, 0);
      3: return receive ? make_map(127, 40, 12, 13) : make_map(0, 127, 20, 127);
      4: return receive ? make_map(73, 72, 36, 36) : make_map(3, 50, 100, 1);
      default: return receive ? make_map(13, 12, 72, 5) : make_map(36, 37, 20, 5);
    endcase
  endfunction

  task automatic test_training();
    logic [31:0]  status;
    logic [127:0] other_half;

    start_run();
    settle_after_reset();
    for (int c = 0; c < 4; c++) begin
      loopback_mode[c] = 1;
    end

    // Pattern on both halves of one beat, returned by the stack
    for (int c = 0; c < 4; c++) begin
      set_control(c, 3'b111);
    end
    for (int c = 0; c < 4; c++) begin
      host_script[c].push_back({TRAINING_PATTERN, TRAINING_PATTERN});
    end
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      if (!train_done[c] || train_failed[c]) begin
        fail($sformatf("channel %0d did not train (matches at %0d and %0d)", c, train_match[c][0], train_match[c][1]));
      end
      reg_read(channel_register(c, 'h04), status);
      if (status[2] !== 1'b1 || status[1] !== 1'b1 || status[4:3] !== 2'(expected_offset[c])) begin
        fail($sformatf("channel %0d STATUS %h after training, expected TRAINED, RX_RUNNING and offset %0d", c, status, expected_offset[c]));
      end
      $display("channel %0d trained with offset %0d", c, expected_offset[c]);
    end
    wait_cycles(100);

    // Pattern on one half only
    set_control(0, 3'b001);
    set_control(0, 3'b011);
    wait_running(0);
    stop_ok[0] = 0;
    set_control(0, 3'b111);
    other_half = host_beat(0);
    host_script[0].push_back({other_half[127:64], TRAINING_PATTERN});
    wait_cycles(40);
    if (!train_failed[0] || running[0]) begin
      fail("a pattern on one half did not stop the stream with a training error");
    end
    expect_entry[0].push_back({18'd0, event_field(training_event())});
    expect_cycle[0].push_back(-1);
    expect_either[0].push_back(1);
    expect_total[0]++;
    wait_cycles(40);
    if (running[0]) begin
      fail("the stream restarted after a training error without a receive disable");
    end
    reg_read(channel_register(0, 'h04), status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("channel 0 STATUS %h shows RX_RUNNING after a training error", status));
    end
    set_control(0, 3'b001);
    set_control(0, 3'b011);
    wait_running(0);
    stop_ok[0] = 0;

    // A second training after a restart
    set_control(0, 3'b111);
    host_script[0].push_back({TRAINING_PATTERN, TRAINING_PATTERN});
    wait_cycles(40);
    if (!train_done[0] || train_failed[0]) begin
      fail("channel 0 did not train after a restart");
    end
    set_control(0, 3'b011);
    wait_cycles(60);

    // Matches count only while RX_TRAIN is set
    restart_stream(0);
    send_pattern(0, 0, -1);
    wait_cycles(40);
    if (!running[0]) begin
      fail("a pattern with RX_TRAIN clear stopped the stream");
    end
    reg_expect(channel_register(0, 'h04), 32'h02, 32'h1E);

    // Setting RX_TRAIN again clears TRAINED and keeps the offsets
    set_control(0, 3'b111);
    send_pattern(0, 0, 0);
    wait_cycles(40);
    reg_expect(channel_register(0, 'h04), 32'h06, 32'h1E);
    retrain(0);
    reg_expect(channel_register(0, 'h04), 32'h02, 32'h1E);
    send_pattern(0, 0, 1);
    wait_cycles(40);
    reg_expect(channel_register(0, 'h04), 32'h0E, 32'h1E);
    retrain(0);
    send_pattern(0, 0, 0);
    wait_cycles(40);
    reg_expect(channel_register(0, 'h04), 32'h1E, 32'h1E);
    if (!train_done[0] || train_failed[0] || lag[0] != 0) begin
      fail($sformatf("channel 0 training with both offsets set ended %0d beats apart", lag[0]));
    end

    // Group 0 would need a second offset
    retrain(0);
    send_pattern(0, 0, 1);
    wait_cycles(40);
    expect_training_error(0);
    restart_stream(0);

    // Patterns two beats apart
    set_control(0, 3'b111);
    send_pattern(0, 2, 0);
    wait_cycles(40);
    expect_training_error(0);
    restart_stream(0);
    set_control(0, 3'b011);
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      check_log(c, 4);
    end
  endtask

  // Training pattern in the low half of the beat numbered low and the high half of the beat numbered high
  task automatic send_pattern(int c, int low, int high);
    for (int beat = 0; beat <= low || beat <= high; beat++) begin
      logic [127:0] value;
      value = host_beat(c);
      if (beat == low) begin
        value[63:0] = TRAINING_PATTERN;
      end
      if (beat == high) begin
        value[127:64] = TRAINING_PATTERN;
      end
      host_script[c].push_back(value);
    end
  endtask

  task automatic retrain(int c);
    set_control(c, 3'b011);
    set_control(c, 3'b111);
  endtask

  task automatic restart_stream(int c);
    set_control(c, 3'b001);
    set_control(c, 3'b011);
    wait_running(c);
    stop_ok[c] = 0;
  endtask

  task automatic expect_training_error(int c);
    if (!train_failed[c] || running[c]) begin
      fail($sformatf("channel %0d training did not stop the stream with a training error", c));
    end
    expect_entry[c].push_back({18'd0, event_field(training_event())});
    expect_cycle[c].push_back(-1);
    expect_either[c].push_back(1);
    expect_total[c]++;
  endtask

  task automatic test_strobes();
    int stopped_beat;

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 2;
    end

    // Late strobes after the first reset
    fork
      begin
        wait_cycles(40);
        strobe_run[3] = 1;
      end
      begin
        wait_cycles(20);
        strobe_run[seed % 2 ? 6 : 7] = 1;
        wait_cycles(10);
        strobe_run[seed % 2 ? 7 : 6] = 1;
      end
      begin
        wait_cycles(60);
        strobe_run[4] = 1;
      end
    join
    settle_after_reset();
    wait_cycles(100);

    // A strobe that stops under a running stream. Every beat delivered is judged, so an entry read
    // again after the strobe stopped fails as a beat the stack never strobed. Its last edge captures
    // stopped_beat, which is never written. The two entries after the last one written hold beats
    // eight writes old, which carry errors, so an old entry decoded again also logs its event again.
    stop_ok[0] = 1;
    start_ok[0] = 0;
    stopped_beat = current_beat(1) + 12;
    plan_error(1, stopped_beat - 8, lane_mask(20));
    plan_error(1, stopped_beat - 7, lane_mask(21));
    plan_error(1, stopped_beat - 3, lane_mask(22));
    while (current_beat(1) != stopped_beat) begin
      @(posedge tsv_rx_strb[1]);
    end
    strobe_run[1] = 0;
    wait_cycles(30);
    if (running[0]) begin
      fail("channel 0 still streams with a stopped strobe");
    end

    // The beat read from the unwritten entry is dropped, and the slip event takes its place.
    expect_entry[0].push_back({event_field(slip_event(15)), 18'd0});
    expect_cycle[0].push_back(last_delivery[0] + 1);
    expect_either[0].push_back(0);
    expect_total[0]++;
    strobe_run[1] = 1;
    wait_cycles(60);
    if (running[0]) begin
      fail("channel 0 restarted after a slip without a receive disable");
    end
    set_control(0, 3'b001);
    set_control(0, 3'b011);
    wait_running(0);
    stop_ok[0] = 0;
    check_log(0, 4);

    // A strobe that stopped while receive was off has still been seen writing, so the stream starts.
    // Its first entry is never written, so it slips without delivering a beat, and only the slip
    // event shows the start. The two stops are two strobe edges apart, so the pointer has moved an
    // even and an odd number of pairs.
    for (int attempt = 0; attempt < 2; attempt++) begin
      longint delivered_before;
      set_control(0, 3'b001);
      stop_ok[0] = 1;
      while (edges_since_release[0] % 4 != 2 * attempt) begin
        @(posedge tsv_rx_strb[0]);
      end
      strobe_run[0] = 0;
      delivered_before = delivered[0];
      set_control(0, 3'b011);
      wait_cycles(30);
      if (delivered[0] != delivered_before || running[0]) begin
        fail($sformatf("channel 0 delivered %0d beats with strobe 0 stopped, expected a start, a slip and no beat", delivered[0] - delivered_before));
      end
      expect_entry[0].push_back({18'd0, event_field(slip_event(15))});
      expect_cycle[0].push_back(-1);
      expect_either[0].push_back(0);
      expect_total[0]++;
      check_log(0, 1);
      strobe_run[0] = 1;
      set_control(0, 3'b001);
      set_control(0, 3'b011);
      wait_running(0);
      stop_ok[0] = 0;
    end
    check_log(0, 2);

    // Strobes that stop during a reset and start late after it. One strobe of channel 3 stops
    // just before the reset, so its domain keeps a write pointer of 5 through the reset.
    stop_ok[3] = 1;
    start_ok[3] = 0;
    suspend_data[3] = 1;
    while (domain_edges[seed % 2 ? 6 : 7] % 16 != 7) begin
      @(posedge tsv_rx_strb[seed % 2 ? 6 : 7]);
    end
    strobe_run[seed % 2 ? 6 : 7] = 0;
    core_reset_assert();
    wait_cycles(10);
    strobe_run[2] = 0;
    strobe_run[5] = 0;
    strobe_run[seed % 2 ? 1 : 0] = 0;
    wait_cycles(CORE_RESET_MIN - 10);
    suspend_data[3] = 0;
    core_reset_release();
    fork
      begin
        wait_cycles(25);
        strobe_run[5] = 1;
      end
      begin
        wait_cycles(35);
        strobe_run[2] = 1;
      end
      begin
        wait_cycles(30);
        strobe_run[seed % 2 ? 1 : 0] = 1;
      end
      begin
        wait_cycles(45);
        strobe_run[seed % 2 ? 6 : 7] = 1;
      end
    join
    settle_after_reset();
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      check_log(c, 2);
    end

    // Strobes that give four edges after a core reset and stop, one inside the RAM clear, whose
    // slip event is dropped from the log, and one after it
    stop_ok[1] = 1;
    stop_ok[2] = 1;
    strobe_run[3] = 0;
    strobe_run[5] = 0;
    core_reset(CORE_RESET_MIN);
    fork
      four_edges(3, CHANNEL_RESET_EDGE + 10);
      four_edges(5, RAM_CLEAR_CYCLES + 20);
    join
    check_drops(1, 1, 0);
    expect_entry[2].push_back({event_field(slip_event(15)), 18'd0});
    expect_cycle[2].push_back(-1);
    expect_either[2].push_back(0);
    expect_total[2]++;
    check_log(2, 1);
    strobe_run[3] = 1;
    strobe_run[5] = 1;
    for (int c = 0; c < 4; c++) begin
      if (c == 1 || c == 2) begin
        set_control(c, 3'b001);
        set_control(c, 3'b011);
      end
      wait_running(c);
      stop_ok[c] = 0;
    end

    strobe_bursts();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
    end
  endtask

  // Strobe n starts `delay` cycles after a core reset, gives four edges and stops. The stream
  // starts on them, but the entry it reads first in that group is not written after the reset.
  task automatic four_edges(int n, int delay);
    int     c;
    longint delivered_before;
    c = n / 2;
    wait_cycles(delay);
    delivered_before = delivered[c];
    strobe_run[n] = 1;
    wait (domain_edges[n] >= 4);
    strobe_run[n] = 0;
    wait_cycles(30);
    if (delivered[c] != delivered_before || running[c]) begin
      fail($sformatf("channel %0d delivered %0d beats from a strobe that gave four edges after a core reset, expected a slip and no beat",
                     c, delivered[c] - delivered_before));
    end
  endtask

  // Bursts of k strobe periods at twice the rate on one group, k = 2 to 8. Each adds k entries to
  // the fill, which rests at 1, so from k = 4 the fill reaches 5, a slip, while the burst still
  // runs. Every beat delivered is judged, so none may come from an entry overwritten or not yet
  // written. The burst edges fall a quarter period either side of the usual one, so the group is
  // one whose burst edges keep clear of core_clk edges.
  task automatic strobe_bursts();
    int  n;
    int  c;
    real offset;

    n = -1;
    for (int candidate = 0; candidate < 8 && n < 0; candidate++) begin
      offset = strobe_phase[candidate] / period;
      if (offset > 0.28 && offset < 0.72 || offset > 0.78 || offset < 0.22) begin
        n = candidate;
      end
    end
    if (n < 0) begin
      fail("no lane group has a strobe phase that keeps burst edges off core_clk edges");
      return;
    end
    c = n / 2;

    for (int k = 2; k <= 8; k++) begin
      stop_ok[c] = 1;
      glitched[c] = 1;
      burst_periods[n] = k;
      wait_cycles(k + 40);
      if (running[c] == (k + 1 > FILL_MAX)) begin
        fail($sformatf("channel %0d %s after a burst of %0d extra edges on group %0d", c,
                       running[c] ? "still streams" : "stopped", k, n));
      end
      if (!running[c]) begin
        expect_entry[c].push_back(n % 2 ? {event_field(slip_event(FILL_MAX + 1)), 18'd0} : {18'd0, event_field(slip_event(FILL_MAX + 1))});
        expect_cycle[c].push_back(last_delivery[c] + 1);
        expect_either[c].push_back(0);
        expect_total[c]++;
      end

      // The burst put the group k beats ahead of the other, which the numbering takes back.
      set_control(c, 3'b001);
      skew[n] += k;
      set_control(c, 3'b011);
      wait_running(c);
      stop_ok[c] = 0;
      glitched[c] = 0;
    end
    check_log(c, 5);
  endtask

  task automatic test_txpause();
    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();
    wait_cycles(50);

    for (int c = 0; c < 4; c++) begin
      set_control(c, 3'b010);
      wait_tx_stopped(c);
      wait_cycles(20 + 7 * c);
      set_control(c, 3'b011);
      wait_cycles(30);
    end

    // All channels at once, then a disable followed at once by an enable
    set_control(0, 3'b010);
    set_control(1, 3'b010);
    set_control(2, 3'b010);
    set_control(3, 3'b010);
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      reg_expect(channel_register(c, 'h04), 32'h1, 32'h1);
    end
    for (int c = 0; c < 4; c++) begin
      set_control(c, 3'b011);
    end
    wait_cycles(40);
    set_control(2, 3'b010);
    set_control(2, 3'b011);
    reg_expect(channel_register(2, 'h04), 32'h0, 32'h1);

    // A map change while stopped
    set_control(1, 3'b010);
    wait_tx_stopped(1);
    reg_write(channel_register(1, 'h08), 32'(make_map(4, 9, 127, 0)));
    tx_map[1] = make_map(4, 9, 127, 0);
    set_control(1, 3'b011);
    wait_cycles(200);
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
    end
    wait_cycles(20);
  endtask

  // AHB access with a reset of one clock domain at a chosen point
  task automatic access_with_reset(bit core, bit write, logic [15:0] address, logic [31:0] data, int delay,
                                   output logic [31:0] read_data, output int response);
    fork
      ahb_transfer(write, address, data, 3'd2, read_data, response);
      begin
        @(posedge ahb_hsel);
        if (core) begin
          repeat (delay) @(negedge core_clk);
          core_reset(CORE_RESET_MIN);
        end else begin
          repeat (delay) @(negedge hclk);
          hclk_reset(HCLK_RESET_MIN, 1);
        end
      end
    join
  endtask

  // The hclk domain leaves reset at the second edge after the pin rises, so the first
  // transfer it serves has its address phase at the third edge.
  task automatic read_after_reset(logic [15:0] address, output logic [31:0] data);
    int response;
    if (hclk_edges < 2) begin
      wait (hclk_edges >= 2);
      @(negedge hclk);
      ahb_transfer(0, address, '0, 3'd2, data, response, 1);
    end else begin
      ahb_transfer(0, address, '0, 3'd2, data, response);
    end
    if (response != OKAY) begin
      fail($sformatf("first access after reset to %h answered %0d", address, response));
    end
  endtask

  task automatic first_cycle_read(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_after_reset(address, data);
    if (data !== expected) begin
      fail($sformatf("first access after reset to %h reads %h, expected %h", address, data, expected));
    end
  endtask

  task automatic fill_requests(int count);
    for (int i = 0; i < count; i++) begin
      int n;
      n = i % 8;
      inject_single(n, (5 * i + 3) % 72, 4);
      wait_cycles(24);
    end
    wait_cycles(30);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          response;
    int          duration;
    logic [31:0] previous_value;
    longint      launched;

    // Both resets at their minimum, the bus tried while the core is still in reset
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_in_reset = 1;
    wait (settings_ready);
    fork
      begin
        repeat (RESET_ACTS) @(negedge core_clk);
        judging = 1;
        log_reads_from = fakeram_256x64_reads;
        repeat (CORE_RESET_MIN - RESET_ACTS) @(negedge core_clk);
        core_reset_release();
      end
      begin
        repeat (HCLK_RESET_MIN) @(negedge hclk);
        ahb_hresetn = 1'b1;
        wait (hclk_edges >= 2);
        @(negedge hclk);
        ahb_transfer(0, 16'h0000, '0, 3'd2, data, response, 1);
        if (!(response == ERROR || (response == OKAY && data == BLOCK_ID && !core_in_reset))) begin
          fail($sformatf("read as the core reset ends answered %0d with %h", response, data));
        end
      end
    join
    first_cycle_read(16'h0000, BLOCK_ID);
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();

    // Core reset alone in mid-traffic: no write is repeated
    launched = tx_launched[0];
    set_threshold(1, 32'h1234);
    reg_write(channel_register(0, 'h00), 32'h2);
    ready_low_check[0] = 1;
    ready_low_from[0] = cycle + 3;
    wait_cycles(20);
    core_reset(CORE_RESET_MIN);
    first_cycle_read(channel_register(0, 'h00), 32'h3);
    reg_expect(channel_register(1, 'h10), 32'd100);
    settle_after_reset();
    wait_cycles(50);
    if (tx_launched[0] == launched) begin
      fail("no beat launched after the core reset");
    end

    // hclk reset alone in mid-traffic, with a write offered too early, which is ignored
    set_threshold(1, 32'h0321);
    hclk_reset(HCLK_RESET_MIN);
    ahb_transfer(1, channel_register(1, 'h10), 32'h0777, 3'd2, data, response, 1);
    if (response != OKAY || ahb_last_cycles > 9) begin
      fail($sformatf("a transfer in the first hclk cycle after reset answered %0d after %0d cycles", response, ahb_last_cycles));
    end
    first_cycle_read(channel_register(1, 'h10), 32'h0321);
    reg_expect(channel_register(1, 'h10), 32'h0321);
    wait_cycles(50);

    // Core reset in each cycle of a write and a read
    reg_read(16'h0000, data);
    duration = int'(ahb_last_cycles) + 4;
    $display("register access takes %0d core cycles", duration - 4);
    for (int delay = 0; delay < duration; delay++) begin
      access_with_reset(1, 1, channel_register(1, 'h10), 32'h1234, delay, data, response);
      if (response == ABORTED) begin
        fail("write lost its response across a core reset");
      end
      first_cycle_read(channel_register(1, 'h10), 32'd100);
      reg_write(channel_register(1, 'h10), 32'h55);
      access_with_reset(1, 0, channel_register(1, 'h10), '0, delay, data, response);
      if (!(response == ERROR || (response == OKAY && data == 32'h55))) begin
        fail($sformatf("read across a core reset at %0d: response %0d data %h", delay, response, data));
      end
      first_cycle_read(channel_register(1, 'h10), 32'd100);
    end
    settle_after_reset();

    // hclk reset in each cycle of a write and a read
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value;
      reg_read(channel_register(2, 'h10), previous_value);
      access_with_reset(0, 1, channel_register(2, 'h10), 32'(delay + 1000), delay, data, response);
      read_after_reset(channel_register(2, 'h10), data);
      reg_read(channel_register(2, 'h10), value);
      if (value != previous_value && value != 32'(delay + 1000)) begin
        fail($sformatf("THRESHOLD reads %h after an hclk reset at %0d, expected %h or %h", value, delay, previous_value, delay + 1000));
      end
      if (data != value) begin
        fail($sformatf("first read after an hclk reset at %0d returns %h, THRESHOLD is %h", delay, data, value));
      end
      access_with_reset(0, 0, 16'h0000, '0, delay, data, response);
      first_cycle_read(channel_register(2, 'h10), value);
      reg_expect(channel_register(2, 'h10), value);
    end

    // hclk reset in each cycle of REPAIR_HEAD reads and REPAIR_POP writes
    set_leak_interval(12'hFFF);
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 1);
    end
    model_counters = 1;
    fill_requests(16);
    check_queue();
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] entries;
      access_with_reset(0, 0, 16'h0014, '0, delay, data, response);
      read_after_reset(16'h001C, entries);
      reg_read(16'h001C, entries);
      if (entries[4:0] != 5'(requests.entries.size())) begin
        fail($sformatf("REPAIR_HEAD read with an hclk reset at %0d changed the queue to %0d entries", delay, entries[4:0]));
      end
      access_with_reset(0, 1, 16'h0018, requests.head(), delay, data, response);
      read_after_reset(16'h001C, entries);
      reg_read(16'h001C, entries);
      if (entries[4:0] == 5'(requests.entries.size() - 1)) begin
        void'(requests.pop(requests.head()));
      end else if (entries[4:0] != 5'(requests.entries.size())) begin
        fail($sformatf("REPAIR_POP with an hclk reset at %0d left %0d entries of %0d", delay, entries[4:0], requests.entries.size()));
      end
      reg_expect(16'h0014, requests.head());
    end

    stopped_after_reset();

    // Both resets at their minimum together in mid-traffic
    fork
      core_reset(CORE_RESET_MIN);
      hclk_reset(HCLK_RESET_MIN);
    join
    first_cycle_read(16'h0000, BLOCK_ID);
    reg_expect(16'h001C, 32'h0);
    settle_after_reset();
    wait_cycles(50);

    // One to three log entries before a core reset, and six after it from log entry 0 on
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i <= c % 3; i++) begin
        plan_error(2 * c, current_beat(2 * c) + 6 + 8 * i, lane_mask(10 + 7 * i));
      end
    end
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      check_log(c, c % 3 + 1);
    end
    core_reset(CORE_RESET_MIN);
    settle_after_reset();
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 3; i++) begin
        plan_error(n, current_beat(n) + 6 + 12 * i + 6 * (n % 2), lane_mask(3 + 5 * i + n));
      end
    end
    wait_cycles(60);
    for (int c = 0; c < 4; c++) begin
      check_log(c, 6);
      check_drops(c, 0, 0);
    end
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
    end
    wait_cycles(20);
  endtask

  // TX_STOPPED is 0 in every cycle after a core reset, with TX_ENABLE at its reset value. Each trial
  // places the release so that a STATUS read samples a chosen cycle after it. The read is executed
  // four edges after the first core_clk edge that sees the bridge's request, one hclk cycle after
  // its address phase, and returns the status registered at the edge before. Reads that reach the
  // core side before the release are answered ERROR.
  task automatic stopped_after_reset();
    logic [31:0] status;
    int          response;
    bit [15:0]   sampled;
    int          first;
    bit          refused;

    sampled = '0;
    first = 16;
    refused = 0;
    for (int target = 12; target >= 1; target--) begin
      real    address_phase;
      longint request_edge;
      longint offset;
      core_reset_assert();
      wait_cycles(CORE_RESET_MIN);
      @(negedge hclk);
      address_phase = $realtime + 3.5 * HCLK_PERIOD;
      request_edge = edge_after(address_phase + HCLK_PERIOD);
      fork
        begin
          repeat (3) @(negedge hclk);
          ahb_transfer(0, channel_register(0, 'h04), '0, 3'd2, status, response, 1);
        end
        begin
          while (cycle + 2 < request_edge + 3 - target) begin
            @(negedge core_clk);
          end
          core_reset_release();
        end
      join
      offset = request_edge + 3 - release_cycle;
      if (request_edge < 0 || offset < 0 || offset > 15) begin
        continue;
      end
      if (response == OKAY) begin
        sampled[offset] = 1'b1;
        if (offset < first) begin
          first = int'(offset);
        end
        if (status[0] !== 1'b0) begin
          fail($sformatf("STATUS %h of channel 0, sampled %0d cycles after a core reset, shows TX_STOPPED with TX_ENABLE at its reset value",
                         status, offset));
        end
      end else begin
        refused = 1;
      end
    end
    if (!refused || first > 8 || sampled[first +: 8] != 8'hFF) begin
      fail($sformatf("STATUS reads after a core reset sampled cycles %b, not eight in a row from the first one served", sampled));
    end
    settle_after_reset();
  endtask

  task automatic test_storm();
    logic [31:0] word;
    longint      sum;
    logic [31:0] drops;
    int          beat [8];
    int          logged;

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();
    set_leak_interval(12'hFFF);
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 0);
    end

    // Two events a cycle on every channel
    for (int n = 0; n < 8; n++) begin
      beat[n] = current_beat(n) + 6;
      for (int s = 0; s < 320; s++) begin
        plan_error(n, beat[n] + s, lane_mask((s * 3 + n) % 8 + 8 * (n % 2)));
      end
    end
    wait_cycles(360);

    for (int c = 0; c < 4; c++) begin
      check_log(c, c == 0 ? 256 : 16);
      if (c != 0) begin
        check_log(c, 2, 127);
        check_log(c, 2, 254);
      end
      reg_expect(channel_register(c, 'h14), 32'h0);
      reg_read(channel_register(c, 'h18), drops);
      sum = drops[15:0];
      for (int g = 0; g < 2; g++) begin
        for (int lane = 8 * g; lane < 8 * g + 8; lane++) begin
          reg_read(counter_address(c, counter_index(g, lane)), word);
          sum += word[15:0];
        end
      end
      if (sum != corrected_total[c] || drops[15:0] == 0) begin
        fail($sformatf("channel %0d counters hold %0d events with %0d dropped, %0d were corrected", c, sum - drops[15:0], drops[15:0], corrected_total[c]));
      end
    end

    // Log reads during a storm cost the writer entries
    for (int n = 0; n < 2; n++) begin
      beat[n] = current_beat(n) + 6;
      for (int s = 0; s < 120; s++) begin
        plan_error(n, beat[n] + s, lane_mask(s % 70));
      end
    end
    logged = expect_total[0];
    wait_cycles(8);
    for (int i = 0; i < 8; i++) begin
      reg_read(log_address(0, i), word);
    end
    wait_cycles(20);
    check_log_gaps(0, expect_total[0] - logged);

    // Any write clears a drop counter
    reg_write(channel_register(0, 'h14), 32'h1);
    reg_write(channel_register(1, 'h18), 32'h0);
    reg_expect(channel_register(0, 'h14), 32'h0);
    reg_expect(channel_register(1, 'h18), 32'h0);

    // Core reset in a storm, while the log writers hold entries
    for (int n = 0; n < 8; n++) begin
      beat[n] = current_beat(n) + 6;
      for (int s = 0; s < 60; s++) begin
        plan_error(n, beat[n] + s, lane_mask((s * 5 + n) % 74));
      end
    end
    wait_cycles(30);
    core_reset(CORE_RESET_MIN);
    settle_after_reset();
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 3; s++) begin
        plan_error(n, current_beat(n) + 6 + 4 * s + n % 2, lane_mask(9 * s + n));
      end
    end
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      check_log(c, 6);
      check_drops(c, 0, 0);
    end
  endtask

  // Matches log entries to the model by timestamp, allowing dropped entries.
  task automatic check_log_gaps(int c, int count);
    logic [31:0] pointer;
    logic [31:0] drops;
    logic [63:0] entry;
    longint      offset;
    int          stored;
    int          position;
    int          missing_entries;
    int          total;

    total = expect_entry[c].size();
    reg_read(channel_register(c, 'h1C), pointer);
    reg_read(channel_register(c, 'h14), drops);
    read_log_entry(c, (expect_total[c] - count - 1) & 255, entry);
    offset = longint'(entry[63:36]) - ((expect_cycle[c][total - count - 1] - release_cycle) & 28'hFFF_FFFF);
    stored = (int'(pointer[7:0]) - (expect_total[c] - count)) & 255;
    position = total - count;
    for (int j = 0; j < stored; j++) begin
      longint at;
      read_log_entry(c, (expect_total[c] - count + j) & 255, entry);
      at = longint'(entry[63:36]) - offset + release_cycle;
      while (position < total && expect_cycle[c][position] < at) begin
        position++;
      end
      if (position >= total || expect_cycle[c][position] != at || entry[35:0] !== expect_entry[c][position]) begin
        fail($sformatf("channel %0d log entry %0d holds %h, which the model has no match for", c, j, entry));
        return;
      end
      position++;
    end
    missing_entries = count - stored;
    $display("log reads during the storm dropped %0d entries, LOG_DROPS %0d", missing_entries, drops[15:0]);
    if (missing_entries == 0 || drops[15:0] != 16'(missing_entries)) begin
      fail($sformatf("channel %0d lost %0d log entries, LOG_DROPS is %0d", c, missing_entries, drops[15:0]));
    end
  endtask

  task automatic test_queue();
    logic [31:0] word;
    request_t    refused [$];
    request_t    filed [$];

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 2;
    end
    settle_after_reset();
    set_leak_interval(12'hFFF);
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 1);
    end
    model_counters = 1;
    reg_write(16'h0004, 32'h0);

    // More crossings than the queue holds
    fill_requests(20);
    check_queue();
    if (requests.refused != 4 || !requests.overflow) begin
      fail("the model expected four refused requests");
    end
    check_irq(0);
    reg_expect(16'h0008, 32'h3);
    reg_write(16'h0004, 32'h1);
    check_irq(1);

    // Marked bits of accepted and refused lanes
    for (int i = 0; i < 20; i++) begin
      int n;
      n = i % 8;
      check_counter(n / 2, counter_index(n % 2, lane_of_position((5 * i + 3) % 72, group_slots(rx_map[n / 2], n % 2))));
    end

    // A wrong value pops nothing
    reg_write(16'h0018, requests.head() ^ 32'h80);
    check_queue();
    reg_write(16'h0018, 32'h0);
    check_queue();

    while (requests.entries.size() != 0) begin
      reg_write(16'h0018, requests.head());
      void'(requests.pop(requests.head()));
      check_queue();
    end
    check_irq(0);
    reg_write(16'h0004, 32'h2);
    check_irq(1);
    reg_write(16'h001C, 32'h100);
    requests.overflow = 0;
    check_queue();
    check_irq(0);
    reg_expect(16'h0008, 32'h0);

    // Refused lanes ask again, accepted ones stay quiet
    reg_write(16'h0004, 32'h3);
    for (int i = 12; i < 20; i++) begin
      int n;
      n = i % 8;
      inject_single(n, (5 * i + 3) % 72, 4);
      wait_cycles(24);
    end
    wait_cycles(30);
    check_queue();
    check_irq(1);
    if (requests.entries.size() != 4) begin
      fail($sformatf("the model filed %0d requests again instead of 4", requests.entries.size()));
    end
    while (requests.entries.size() != 0) begin
      reg_write(16'h0018, requests.head());
      void'(requests.pop(requests.head()));
    end
    check_queue();
    check_irq(0);
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
      check_drops(c, 0, 0);
    end
    crossings_at_once();
  endtask

  // Both groups of every channel cross on two beats running, so requests wait for their turn at
  // the queue or find their unit's request pending. Which of them are filed depends on the slots,
  // so the bench holds the outcome to the rule alone: a counter is marked exactly when the queue
  // took its request, and a lane left unmarked files when its next event comes alone.
  task automatic crossings_at_once();
    logic [31:0] word;
    logic [31:0] filed [$];
    int          position [$];
    int          group [$];
    int          lane [$];
    int          waiting [$];

    model_counters = 0;
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 2; k++) begin
        position.push_back(60 - 10 * k + n);
        group.push_back(n);
        lane.push_back(lane_of_position(60 - 10 * k + n, group_slots(rx_map[n / 2], n % 2)));
        inject_single(n, 60 - 10 * k + n, 4 + k);
      end
    end
    wait_cycles(80);
    take_requests(filed);

    for (int i = 0; i < position.size(); i++) begin
      int c;
      bit taken;
      c = group[i] / 2;
      taken = 0;
      foreach (filed[j]) begin
        if (filed[j][16:0] == {2'(c), 1'(group[i] % 2), 7'(lane[i]), 7'(position[i])}) begin
          taken = 1;
        end
      end
      reg_read(counter_address(c, counter_index(group[i] % 2, lane[i])), word);
      if (word[15:0] != 16'd1 || word[28] != taken) begin
        fail($sformatf("channel %0d group %0d lane %0d counter reads %h, its request %s taken", c, group[i] % 2,
                       lane[i], word, taken ? "was" : "was not"));
      end
      if (!taken) begin
        waiting.push_back(i);
      end
    end
    if (filed.size() + waiting.size() != position.size()) begin
      fail($sformatf("%0d requests taken, %0d of them for lanes that crossed", filed.size(), position.size() - waiting.size()));
    end

    // Lanes left unmarked ask again
    foreach (waiting[j]) begin
      inject_single(group[waiting[j]], position[waiting[j]], 4);
      wait_cycles(24);
    end
    wait_cycles(30);
    take_requests(filed);
    if (filed.size() != waiting.size()) begin
      fail($sformatf("%0d requests filed again for %0d unmarked lanes", filed.size(), waiting.size()));
    end
    foreach (waiting[j]) begin
      int i;
      i = waiting[j];
      reg_read(counter_address(group[i] / 2, counter_index(group[i] % 2, lane[i])), word);
      if (word[15:0] != 16'd2 || word[28] != 1'b1) begin
        fail($sformatf("channel %0d group %0d lane %0d counter reads %h after its second crossing", group[i] / 2,
                       group[i] % 2, lane[i], word));
      end
    end
  endtask

  // Pops every request, oldest first
  task automatic take_requests(ref logic [31:0] filed [$]);
    logic [31:0] word;
    filed.delete();
    for (int i = 0; i <= QUEUE_DEPTH; i++) begin
      reg_read(16'h0014, word);
      if (!word[31]) begin
        return;
      end
      filed.push_back(word);
      reg_write(16'h0018, word);
    end
    fail("the repair queue never empties");
  endtask

  task automatic test_leak();
    logic [31:0] word;
    logic [31:0] previous_value;
    longint      written;
    ram_read_t   full_write;
    ram_read_t   full_read;
    ram_read_t   partial_write;
    ram_read_t   partial_read;
    int          least;
    int          most;
    int          stuck [8];
    int          healthy [8];
    int          next_healthy;
    longint      epochs;
    int          seen;
    int          entries;

    start_run();
    settle_after_reset();
    set_leak_interval(0);
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 8);
    end
    reg_write(16'h0004, 32'h1);

    // Counters left alone for a whole epoch wrap
    timed_counter_access(1, 0, 100, 32'hFFFF, word, full_write);
    timed_counter_access(1, 1, counter_index(1, 73), 32'd5000, word, partial_write);
    written = cycle;

    for (int n = 0; n < 8; n++) begin
      stuck[n] = (9 * n + 4) % 70;
      healthy[n] = (stuck[n] + 31) % 70;
      rx_always_flip[n] = lane_mask(stuck[n]);
    end

    // Healthy lanes fail rarely, on beats where the stuck lane happens to be right
    next_healthy = 0;
    for (int step = 0; step < 134; step++) begin
      wait_cycles(500);
      for (int n = 0; n < 8; n++) begin
        plan_error(n, current_beat(n) + 5 + n, lane_mask(stuck[n]) | lane_mask(healthy[n]));
      end
    end
    epochs = (cycle - written) / 16;
    $display("leak run of %0d cycles, %0d epochs", cycle - written, epochs);
    if (epochs < 4100) begin
      fail("the leak run is shorter than an epoch wrap");
    end
    for (int n = 0; n < 8; n++) begin
      rx_always_flip[n] = '0;
    end
    wait_cycles(40);

    // Epochs are counted between the RAM accesses themselves, because the transfers around them
    // span more core cycles at a shorter core_clk period.
    timed_counter_access(0, 0, 100, '0, word, full_read);
    epochs_between(full_write, full_read, least, most);
    $display("idle counter written with 65535 reads %0d, %0d to %0d epochs after its write", word[15:0], least, most);
    if (int'(word[15:0]) < 65535 - most || int'(word[15:0]) > 65535 - least) begin
      fail($sformatf("an idle counter reads %0d after %0d to %0d epochs from 65535", word[15:0], least, most));
    end
    timed_counter_access(0, 1, counter_index(1, 73), '0, word, partial_read);
    epochs_between(partial_write, partial_read, least, most);
    $display("idle counter written with 5000 reads %0d, %0d to %0d epochs after its write", word[15:0], least, most);
    if (int'(word[15:0]) < 5000 - most || int'(word[15:0]) > 5000 - least) begin
      fail($sformatf("an idle counter reads %0d after %0d to %0d epochs from 5000", word[15:0], least, most));
    end

    // Requests name stuck lanes only, once each. The two groups share free event slots in
    // turn, so every stuck lane must be among them.
    reg_read(16'h001C, word);
    entries = word[4:0];
    $display("%0d repair requests after the leak run", entries);
    if (word[8]) begin
      fail($sformatf("REPAIR_STATUS %h shows an overflow after the leak run", word));
    end
    seen = 0;
    for (int i = 0; i < entries; i++) begin
      int n;
      reg_read(16'h0014, word);
      n = 2 * word[16:15] + word[14];
      if (!word[31] || word[13:7] != 7'(stuck[n]) || word[6:0] != 7'(stuck[n]) || seen[n]) begin
        fail($sformatf("repair request %h names no stuck lane", word));
      end
      seen[n] = 1;
      reg_write(16'h0018, word);
    end
    for (int n = 0; n < 8; n++) begin
      if (!seen[n]) begin
        fail($sformatf("stuck lane %0d of group %0d filed no request", stuck[n], n));
      end
    end
    for (int n = 0; n < 8; n++) begin
      reg_read(counter_address(n / 2, counter_index(n % 2, healthy[n])), word);
      if (word[15:0] > 1 || word[28]) begin
        fail($sformatf("healthy lane %0d of group %0d counter %h", healthy[n], n, word));
      end
      reg_read(counter_address(n / 2, counter_index(n % 2, stuck[n])), word);
      if (word[28] !== seen[n]) begin
        fail($sformatf("stuck lane %0d of group %0d counter %h, marked should be %0d", stuck[n], n, word, seen[n]));
      end
    end
    for (int c = 0; c < 4; c++) begin
      reg_expect(channel_register(c, 'h18), 32'hFFFF);
      reg_expect(channel_register(c, 'h14), 32'h0);
      check_log(c, 6);
    end
  endtask

  task automatic test_txfault();
    logic [31:0] word;
    logic [31:0] pointer;
    int          fault_lane;

    start_run();
    settle_after_reset();
    set_leak_interval(12'hFFF);
    set_threshold(1, 4);
    fault_lane = 20;
    loopback_mode[1] = 2;
    tx_stuck_one[2] = lane_mask(fault_lane);
    host_mode[1] = 1;
    wait_cycles(100);

    reg_read(16'h0014, word);
    if (word !== {1'b1, 14'd0, 2'd1, 1'b0, 7'(fault_lane), 7'(fault_lane)}) begin
      fail($sformatf("transmit fault request %h, expected lane and position %0d", word, fault_lane));
    end
    reg_write(16'h0018, word);

    // A receive spare below the lane moves the error to the next receive lane
    host_mode[1] = 0;
    set_maps(1, MAP_UNUSED, make_map(5, 127, 127, 127));
    reg_write(counter_address(1, counter_index(0, fault_lane)), 32'h0);
    host_mode[1] = 1;
    wait_cycles(100);
    reg_read(16'h0014, word);
    if (word !== {1'b1, 14'd0, 2'd1, 1'b0, 7'(fault_lane + 1), 7'(fault_lane)}) begin
      fail($sformatf("request %h after the receive map moved, expected lane %0d at position %0d", word, fault_lane + 1, fault_lane));
    end
    reg_write(16'h0018, word);

    // A transmit spare on the lane clears it
    host_mode[1] = 0;
    set_maps(1, make_map(fault_lane, 127, 127, 127), make_map(5, 127, 127, 127));
    host_mode[1] = 1;
    wait_cycles(30);
    reg_read(channel_register(1, 'h1C), pointer);
    wait_cycles(200);
    reg_expect(channel_register(1, 'h1C), pointer);
    reg_expect(16'h001C, 32'h0, 32'h1F);
    host_mode[1] = 0;
    wait_cycles(20);
    check_log(1, 8);
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int          response;
    longint      started;
    logic [15:0] unmapped [10];
    logic [31:0] word;
    logic [31:0] first_word;
    ram_read_t   written;
    ram_read_t   first_read;
    ram_read_t   second_read;
    int          least;
    int          most;
    longint      abandoned_read;

    start_run();
    settle_after_reset();

    // Reset values
    for (int c = 0; c < 5; c++) begin
      for (int offset = 0; offset < 32; offset += 4) begin
        logic [15:0] address;
        register_t   info;
        address = c == 0 ? 16'(offset) : channel_register(c - 1, offset);
        info = register_info(address);
        if (info.access == READ_WRITE || info.access == WRITE_ONLY || (info.access == READ_ONLY && !info.status)) begin
          reg_expect(address, info.reset);
        end
      end
    end
    reg_expect(16'h0008, 32'h0);
    reg_expect(16'h001C, 32'h0);
    for (int c = 0; c < 4; c++) begin
      reg_expect(channel_register(c, 'h04), 32'h2, 32'h1_0007);
      reg_expect(channel_register(c, 'h14), 32'h0);
      reg_expect(channel_register(c, 'h18), 32'h0);
      reg_expect(channel_register(c, 'h1C), 32'h0);
    end
    reg_read(16'h0010, data);
    if (longint'(data) > cycle - release_cycle + 2 || longint'(data) < cycle - release_cycle - 200) begin
      fail($sformatf("TIMESTAMP %0d, expected about %0d", data, cycle - release_cycle));
    end

    // Writable bits
    reg_write(16'h0004, 32'hFFFF_FFFF);
    reg_expect(16'h0004, 32'h3);
    reg_write(16'h0004, 32'h0);
    reg_write(16'h000C, 32'hFFFF_FFFF);
    reg_expect(16'h000C, 32'hFFF);
    leak_interval = 12'hFFF;
    set_control(3, 3'b000);
    wait_tx_stopped(3);
    reg_write(channel_register(3, 'h08), 32'hFFFF_FFFF);
    reg_expect(channel_register(3, 'h08), 32'h0FFF_FFFF);
    reg_write(channel_register(3, 'h0C), 32'h1234_5678);
    reg_expect(channel_register(3, 'h0C), 32'h0234_5678);
    reg_write(channel_register(3, 'h0C), 32'(MAP_UNUSED));
    set_control(3, 3'b011);
    stop_ok[3] = 0;
    reg_write(channel_register(2, 'h10), 32'hFFFF_FFFF);
    reg_expect(channel_register(2, 'h10), 32'hFFFF);

    // Read-only words ignore writes
    reg_write(16'h0000, 32'h0);
    reg_expect(16'h0000, BLOCK_ID);
    reg_write(16'h0008, 32'hFFFF_FFFF);
    reg_expect(16'h0008, 32'h0);
    reg_write(16'h0014, 32'hFFFF_FFFF);
    reg_expect(16'h0014, 32'h0);
    reg_write(channel_register(1, 'h1C), 32'hFF);
    reg_expect(channel_register(1, 'h1C), 32'h0);
    reg_write(log_address(2, 7), 32'hFFFF_FFFF);
    reg_expect(log_address(2, 7), 32'h0);
    reg_expect(16'h0018, 32'h0);

    // Unmapped addresses, sizes and alignment
    unmapped = '{16'h0020, 16'h00FC, 16'h0120, 16'h01FC, 16'h0500, 16'h3FFC, 16'h5000, 16'h7FFC, 16'hA000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_transfer(0, unmapped[i], '0, 3'd2, data, response);
      if (response != ERROR) begin
        fail($sformatf("read of unmapped %h answered %0d", unmapped[i], response));
      end
      ahb_transfer(1, unmapped[i], 32'hFFFF_FFFF, 3'd2, data, response);
      if (response != ERROR) begin
        fail($sformatf("write of unmapped %h answered %0d", unmapped[i], response));
      end
    end
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_transfer(0, 16'h0000, '0, 3'(size), data, response);
      if (response != ERROR) begin
        fail($sformatf("read of size %0d answered %0d", size, response));
      end
      ahb_transfer(1, channel_register(0, 'h10), 32'h7, 3'(size), data, response);
      if (response != ERROR) begin
        fail($sformatf("write of size %0d answered %0d", size, response));
      end
    end
    ahb_transfer(0, 16'h0002, '0, 3'd2, data, response);
    if (response != ERROR) begin
      fail("misaligned read answered OKAY");
    end
    ahb_transfer(1, channel_register(0, 'h12), 32'h7, 3'd2, data, response);
    if (response != ERROR) begin
      fail("misaligned write answered OKAY");
    end
    reg_expect(channel_register(0, 'h10), 32'd100);

    // Counter words with leak
    set_leak_interval(0);
    timed_counter_access(1, 2, 10, 32'h1000_03E8, word, written);
    timed_counter_access(0, 2, 10, '0, first_word, first_read);
    epochs_between(written, first_read, least, most);
    if (first_word[28] !== 1'b1 || int'(first_word[15:0]) > 1000 - least || int'(first_word[15:0]) < 1000 - most) begin
      fail($sformatf("counter read back %h after writing 1000 marked, %0d to %0d epochs before", first_word, least, most));
    end
    wait_cycles(800);
    timed_counter_access(0, 2, 10, '0, word, second_read);
    epochs_between(written, second_read, least, most);
    $display("counter written with 1000 reads %0d, %0d to %0d epochs after its write", word[15:0], least, most);
    if (int'(word[15:0]) > 1000 - least || int'(word[15:0]) < 1000 - most) begin
      fail($sformatf("counter reads %0d after %0d to %0d epochs at LEAK_INTERVAL 0", word[15:0], least, most));
    end
    epochs_between(first_read, second_read, least, most);
    $display("epoch field moved from %0d to %0d between reads %0d to %0d epochs apart", first_word[27:16], word[27:16],
             least, most);
    if (int'(12'(word[27:16] - first_word[27:16])) > most || int'(12'(word[27:16] - first_word[27:16])) < least) begin
      fail($sformatf("epoch moved from %0d to %0d between reads %0d to %0d epochs apart", first_word[27:16], word[27:16],
                     least, most));
    end
    set_leak_interval(12'hFFF);
    reg_write(counter_address(3, 200), 32'h0000_0007);
    reg_expect(counter_address(3, 200), 32'h7, 32'h1000_FFFF);
    reg_write(counter_address(3, 200), 32'h0);
    reg_expect(counter_address(3, 200), 32'h0, 32'h1000_FFFF);

    // ERROR while the core is in reset, served again in the first cycle after it
    fork
      begin
        core_reset_assert();
        wait_cycles(80);
        core_reset_release();
      end
      begin
        wait_cycles(8);
        ahb_transfer(0, 16'h0000, '0, 3'd2, data, response);
        if (response != ERROR) begin
          fail($sformatf("read during core reset answered %0d", response));
        end
        ahb_transfer(1, channel_register(0, 'h10), 32'h9, 3'd2, data, response);
        if (response != ERROR) begin
          fail($sformatf("write during core reset answered %0d", response));
        end
      end
    join
    first_cycle_read(channel_register(0, 'h10), 32'd100);

    // Events during the RAM clear are dropped and counted, and a counter read waits for the clear
    core_reset(CORE_RESET_MIN);
    wait_running(0);
    for (int i = 0; i < 8; i++) begin
      inject_single(0, 3 * i + 1, 4);
      wait_cycles(12);
    end
    if (cycle - release_cycle > RAM_CLEAR_CYCLES - 40) begin
      fail("the stream started too late to test events during the RAM clear");
    end
    started = cycle;
    reg_read(counter_address(2, 10), word);
    if (word[15:0] !== 0 || word[28] !== 0) begin
      fail($sformatf("counter reads %h after the RAM clear", word));
    end
    if (cycle - release_cycle < RAM_CLEAR_CYCLES) begin
      fail($sformatf("counter read ended %0d cycles after reset, inside the RAM clear", cycle - release_cycle));
    end
    if (expect_total[0] != 8) begin
      fail($sformatf("%0d events reached the host during the RAM clear instead of 8", expect_total[0]));
    end
    expect_entry[0].delete();
    expect_cycle[0].delete();
    expect_either[0].delete();
    expect_alternate[0].delete();
    expect_total[0] = 0;
    check_log(0, 0);
    check_drops(0, 8, 8);
    check_counter(0, counter_index(0, 1));
    settle_after_reset();
    wait_cycles(20);

    // An hclk reset abandons a counter read held by the RAM clear, and the next access waits for it
    core_reset(CORE_RESET_MIN);
    fork
      ahb_transfer(0, counter_address(1, 5), '0, 3'd2, data, response);
      begin
        wait_cycles(40);
        hclk_reset(HCLK_RESET_MIN);
      end
    join
    if (response != ABORTED) begin
      fail($sformatf("a counter read under an hclk reset answered %0d", response));
    end
    first_cycle_read(16'h0000, BLOCK_ID);
    if (cycle - release_cycle < RAM_CLEAR_CYCLES) begin
      fail($sformatf("the access after an hclk reset ended %0d cycles after the core reset, before the abandoned read", cycle - release_cycle));
    end
    abandoned_read = first_read_after_clear() - release_cycle;
    settle_after_reset();
    second_hclk_reset(abandoned_read);

    if (write_sweep) begin
      sweep_counter_writes();
    end
  endtask

  // First counter RAM read after the clear that follows the last core reset, or -1
  function automatic longint first_read_after_clear();
    for (longint at = release_cycle + RAM_CLEAR_CYCLES; at < cycle && at < release_cycle + RAM_CLEAR_CYCLES + 40; at++) begin
      if (reads_at(at) != 0) begin
        return at;
      end
    end
    return -1;
  endfunction

  // A second hclk reset while the core side still finishes a counter read that the first one
  // abandoned. The master's next transfer, a THRESHOLD write, has raised its request and waits. The
  // abandoned read takes the first slot after the clear and ends five edges after its RAM read, at
  // edge B, and the core side takes the waiting request at B + 1 if its synchronizer still shows
  // it. The second reset's first hclk edge H drops the request, which the first core_clk edge A
  // after H samples, so the write is taken exactly when A - B >= 0, and after H itself when A - B
  // is 0 or 1. Each trial places the release so that A - B is its target. A write that is taken
  // must carry the master's address, direction and data, and the bridge must serve the next
  // transfer. abandoned_read is the RAM read's edge less the release edge.
  //
  // Without delays the held bits are captured all from before H or all from after it. With
  // FORCE_BRIDGE_CAPTURE defined, two more trials at A - B of 0 and 1 force the captured address to
  // word 0x0205, which selects no register, as a capture that mixes old and new bits could. The
  // access must still be answered and write nothing. These trials reach inside the design, so the
  // bench as the sign-off builds it, on RTL and netlists, leaves them out.
  task automatic second_hclk_reset(longint abandoned_read);
    bit [3:0] covered;
    int       trials;
    covered = '0;
    trials = 4;
`ifdef FORCE_BRIDGE_CAPTURE
    trials = 6;
`endif
    if (abandoned_read < 0) begin
      fail("the counter read abandoned by an hclk reset never read the RAM");
      return;
    end
    for (int trial = 0; trial < trials; trial++) begin
      int          target;
      bit          forced;
      logic [31:0] earlier;
      logic [31:0] later;
      logic [31:0] control;
      logic [31:0] data;
      logic [31:0] written;
      int          response;
      int          wait_edges;
      real         rise;
      longint      planned;
      longint      ended;
      longint      sampled;

      forced = trial >= 4;
      target = forced ? trial - 4 : trial - 1;
      written = 32'h0500 + 32'(target + 1);
      core_reset_assert();
      wait_cycles(CORE_RESET_MIN - 1);

      // Release edge and hclk edge H with A - B equal to the target
      wait_edges = -1;
      for (int w = 0; w < 12 && wait_edges < 0; w++) begin
        planned = cycle + w + 2 + abandoned_read + 5;
        rise = hclk_after(edge_time(planned) - 3.0 * HCLK_PERIOD);
        for (int j = 0; j < 6 && wait_edges < 0; j++) begin
          if (rise > 0.0 && edge_after(rise + j * HCLK_PERIOD) == planned + target) begin
            wait_edges = w;
            rise += j * HCLK_PERIOD;
          end
        end
      end
      if (wait_edges < 0) begin
        fail($sformatf("no release places edge A %0d edges after the end of the abandoned read", target));
        core_reset_release();
        settle_after_reset();
        continue;
      end
      repeat (wait_edges) @(negedge core_clk);
      core_reset_release();
      reg_read(channel_register(2, 'h10), earlier);

      fork
        ahb_transfer(0, counter_address(1, 5), '0, 3'd2, data, response);
        begin
          wait_cycles(40);
          hclk_reset(HCLK_RESET_MIN);
        end
      join
      fork
        begin
          wait (hclk_edges >= 2);
          @(negedge hclk);
          ahb_transfer(1, channel_register(2, 'h10), written, 3'd2, data, response, 1);
        end
        begin
          #(rise - 0.5 * HCLK_PERIOD - $realtime);
          hclk_reset(HCLK_RESET_MIN, 1);
        end
`ifdef FORCE_BRIDGE_CAPTURE
        if (forced) begin
          #(rise + 0.1 - $realtime);
          force dut.u_register_bridge.request_address = 14'h0205;
          wait (cycle >= planned + target + 2);
          @(negedge core_clk);
          release dut.u_register_bridge.request_address;
        end
`endif
      join
      read_after_reset(channel_register(2, 'h10), later);
      reg_read(channel_register(0, 'h00), control);

      ended = first_read_after_clear() + 5;
      sampled = planned + target;
      if (ended != planned) begin
        fail($sformatf("abandoned counter read ended at edge %0d, expected %0d", ended, planned));
      end else if (forced) begin
        if (later !== earlier) begin
          fail($sformatf("THRESHOLD %h after a write captured as word 0x0205, expected %h", later, earlier));
        end
      end else begin
        covered[target + 1] = 1'b1;
        if (sampled >= ended && later !== written) begin
          fail($sformatf("THRESHOLD %h after a write that the core side took with A - B = %0d, expected %h", later, sampled - ended, written));
        end
        if (sampled < ended && later !== earlier) begin
          fail($sformatf("THRESHOLD %h after a write that the second hclk reset dropped, expected %h", later, earlier));
        end
      end
      if (control !== 32'h3) begin
        fail($sformatf("CONTROL of channel 0 reads %h after a second hclk reset, expected 3", control));
      end
      settle_after_reset();
    end
    if (covered != 4'hF) begin
      fail($sformatf("second hclk reset trials covered %b of the four targets", covered));
    end
  endtask

  // COUNTER WRITE SWEEP
  // A lane counter crosses its threshold in slot k, and an AHB write to that counter has its RAM
  // request raised a chosen number of cycles after slot k's issue edge, so that every slot from k+1
  // to past the mark is hit. Slots are found from the bus ports and the counter RAM models' access
  // counts, which a netlist has as well.
  localparam real         HCLK_PERIOD = 4.0;
  localparam int          SWEEP_KINDS = 6;
  localparam int          SWEEP_DELAYS = 18;       // above every last_delay
  localparam int          SWEEP_HORIZON = 40;      // hclk cycles searched for a start on all but the last grid
  localparam int          SWEEP_GRIDS = 4;
  localparam int          CALIBRATION_POSITION = 71;
  localparam logic [31:0] SWEEP_VALUES [3] = '{32'h0000_0000, 32'h0000_01A5, 32'h1000_0007};

  typedef enum int {
    PLAIN,
    LANE_NEXT,                         // a same-lane event in slot k+1
    LANE_SECOND,                       // a same-lane event in slot k+2
    REFRESH_MARK,                      // a refresh in the first slot the mark could take
    FOUR_UNITS,                        // every unit crosses in slot k, the written one offered to last
    QUEUE_FULL                         // the request is refused
  } sweep_kind_t;

  real         hclk_rise = 0.0;
  real         ready_rise = 0.0;       // last rise of HREADYOUT
  longint      refresh_edge;           // issue edge of a refresh slot, common to every engine
  longint      event_lead [8];         // issue edge of a lone event, less its beat and one
  int          free_counters [4][$];   // unmarked counters whose words the model holds
  int          recross [4];            // counter that waits to cross again, or -1
  longint      first_release;          // release_cycle of the first slot grid
  int          grids_used;
  int          recrossed;              // counters crossed again at the end of a grid

  // Results by unit and kind
  int          sweep_writes [4];
  int          longest_hold [4];
  real         longest_access [4];
  bit [15:0]   offsets_hit [4][SWEEP_KINDS];
  bit [15:0]   offsets_failed [4][SWEEP_KINDS];
  bit [15:0]   requests_failed [4][SWEEP_KINDS];
  string       first_failure [4][SWEEP_KINDS];
  int          kind_hold [4][SWEEP_KINDS];
  int          mark_first [4][SWEEP_KINDS];
  int          mark_last [4][SWEEP_KINDS];

  always @(posedge hclk) begin
    hclk_rise = $realtime;
  end

  always @(posedge ahb_hreadyout) begin
    ready_rise = $realtime;
  end

  function automatic string kind_name(sweep_kind_t kind);
    case (kind)
      PLAIN: return "plain";
      LANE_NEXT: return "lane-next";
      LANE_SECOND: return "lane-second";
      REFRESH_MARK: return "refresh";
      FOUR_UNITS: return "four-units";
      default: return "queue-full";
    endcase
  endfunction

  function automatic string value_name(int index);
    case (index)
      0: return "zero";
      1: return "count";
      default: return "marked";
    endcase
  endfunction

  // Last delay of each kind, three slots past its latest mark
  function automatic int last_delay(sweep_kind_t kind);
    case (kind)
      REFRESH_MARK: return 15;
      FOUR_UNITS: return 17;
      default: return 13;
    endcase
  endfunction

  // EDGES AND TIMES
  function automatic longint picoseconds(real value);
    return longint'(value * 1000.0);
  endfunction

  // Time of the core_clk edge at which cycle became n
  function automatic real edge_time(longint n);
    return last_rise + real'(n - cycle) * period;
  endfunction

  // First core_clk edge after time t, or -1 for an edge at t, where the simulator decides the order
  function automatic longint edge_after(real t);
    longint offset;
    longint steps;
    offset = picoseconds(t) - picoseconds(last_rise);
    if (offset % picoseconds(period) == 0) begin
      return -1;
    end
    steps = offset / picoseconds(period);
    if (offset < 0) begin
      steps--;
    end
    return cycle + steps + 1;
  endfunction

  // First hclk rise after time t, or -1.0 for a rise at t
  function automatic real hclk_after(real t);
    longint offset;
    longint steps;
    offset = picoseconds(t) - picoseconds(hclk_rise);
    if (offset % picoseconds(HCLK_PERIOD) == 0) begin
      return -1.0;
    end
    steps = offset / picoseconds(HCLK_PERIOD);
    if (offset < 0) begin
      steps--;
    end
    return hclk_rise + real'(steps + 1) * HCLK_PERIOD;
  endfunction

  function automatic bit issue_edge(longint at);
    return ((at - refresh_edge) & 1) == 0;
  endfunction

  function automatic bit refresh_at(longint at);
    return ((at - refresh_edge) & (2 * REFRESH_SLOTS - 1)) == 0;
  endfunction

  // The access's slot without a hold
  function automatic longint first_issue(longint request_edge);
    return issue_edge(request_edge + 1) ? request_edge + 1 : request_edge + 2;
  endfunction

  // The bridge raises the RAM request four core_clk edges after its request, which it raises one
  // hclk cycle after the address phase.
  function automatic longint request_edge_of(real address_phase);
    longint at;
    at = edge_after(address_phase + HCLK_PERIOD);
    return at < 0 ? -1 : at + 4;
  endfunction

  // HREADYOUT rises three hclk cycles after the first hclk edge that follows the acknowledge, which
  // comes six core_clk edges after the slot's issue edge. An acknowledge on an hclk edge may be
  // taken at that edge or the next.
  function automatic bit answers_at(longint slot, real ready);
    real acknowledge;
    real first;
    acknowledge = edge_time(slot + AHB_ANSWER_CYCLES + 2);
    first = hclk_after(acknowledge);
    if (first < 0.0) begin
      return picoseconds(ready) == picoseconds(acknowledge + 3.0 * HCLK_PERIOD) ||
             picoseconds(ready) == picoseconds(acknowledge + 4.0 * HCLK_PERIOD);
    end
    return picoseconds(ready) == picoseconds(first + 3.0 * HCLK_PERIOD);
  endfunction

  // From the address phase to HREADYOUT: one hclk cycle to the bridge request, up to one core_clk
  // cycle to meet an edge, 4 cycles to the RAM request, the wait, 6 cycles to the acknowledge, up to
  // one hclk cycle to meet an edge and 3 hclk cycles back.
  function automatic real access_bound(bit write);
    return 5.0 * HCLK_PERIOD + real'(11 + ahb_wait_max(write, write_sweep)) * period;
  endfunction

  // The access's slot: the first one of the unit from its unheld slot on whose answer comes when
  // HREADYOUT rose. Other units read the RAM only in refresh slots and in `crowded`.
  function automatic longint access_slot(longint request_edge, real ready, longint crowded, int others);
    for (longint slot = first_issue(request_edge); slot < request_edge + 40 && slot + 1 < cycle; slot += SLOT_CYCLES) begin
      int own;
      own = reads_at(slot + 1) - (refresh_at(slot) ? 3 : 0) - (slot == crowded ? others : 0);
      if (own > 0 && answers_at(slot, ready)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // CALIBRATION
  // The engines left the RAM clear together, so every one refreshes in the same slots. A lone event
  // on each lane group gives the delay from its beat to its slot.
  task automatic sweep_calibrate(output bit ready);
    bit found;

    ready = 0;
    ram_reads_seen = fakeram7_256x32_reads;
    ram_writes_seen = fakeram7_256x32_writes;
    ram_watch = 1;
    wait_cycles(40);
    found = 0;
    for (longint at = cycle - 4; at > cycle - 36 && !found; at--) begin
      if (reads_at(at) == 4 && writes_at(at + 3) == 4) begin
        refresh_edge = at - 1;
        found = 1;
      end
    end
    if (!found) begin
      fail("write sweep finds no refresh slot that all four counter RAMs share");
      return;
    end

    for (int n = 0; n < 8; n++) begin
      found = 0;
      for (int attempt = 0; attempt < 4 && !found; attempt++) begin
        int     beat;
        longint from;
        beat = current_beat(n) + 4;
        from = cycle;
        plan_error(n, beat, lane_mask(CALIBRATION_POSITION));
        wait_cycles(40);
        for (longint at = from; at < cycle - 1 && !found; at++) begin
          if (writes_at(at) == 1 && issue_edge(at - 4) && !refresh_at(at - 4) && !refresh_at(at - 6)) begin
            event_lead[n] = at - 4 - 1 - beat;
            found = 1;
          end
        end
      end
      if (!found) begin
        fail($sformatf("write sweep finds no counter update of lane group %0d", n));
        return;
      end
    end
    ready = 1;
  endtask

  // PLANNING
  function automatic bit refresh_fits(sweep_kind_t kind, longint slot_edge);
    int refresh_slot;
    refresh_slot = -1;
    for (int i = 0; i < REFRESH_SLOTS; i++) begin
      if (refresh_at(slot_edge + SLOT_CYCLES * i)) begin
        refresh_slot = i;
      end
    end
    case (kind)
      PLAIN: return refresh_slot inside {1, 2, 3};
      LANE_NEXT: return refresh_slot inside {2, 3};
      LANE_SECOND: return refresh_slot inside {1, 3};
      REFRESH_MARK: return refresh_slot == 4;
      FOUR_UNITS: return refresh_slot == 5;
      default: return refresh_slot inside {1, 5, 6, 7};
    endcase
  endfunction

  // Whether the address phase j hclk cycles on raises the RAM request `delay` cycles after the
  // issue edge of slot k, and the beats of the crossing events. Refreshes are kept out of the slots
  // just before a held write's own, where they would share its answer time.
  function automatic bit start_fits(sweep_kind_t kind, int delay, int counters [4], bit [3:0] crossing, int j,
                                    output real start, output longint request_edge, output longint slot_edge,
                                    output int beats [4]);
    bit     fits;
    longint from;
    start = $realtime + real'(j) * HCLK_PERIOD;
    request_edge = request_edge_of(start + 0.5 * HCLK_PERIOD);
    slot_edge = request_edge - delay;
    fits = request_edge >= 0 && issue_edge(slot_edge) && refresh_fits(kind, slot_edge);

    // The window kept clear of leak epoch boundaries opens shortly before slot k, so that a distant
    // start is not held to the present.
    from = slot_edge - 100 > cycle ? slot_edge - 100 : cycle;
    fits = fits && epoch_steady(from - 20, slot_edge + 600);
    for (int c = 0; c < 4 && fits; c++) begin
      if (crossing[c]) begin
        int n;
        n = 2 * c + counters[c] / 128;
        beats[c] = int'(slot_edge - 1 - event_lead[n]);
        fits = beats[c] >= current_beat(n) + 3;
      end
    end
    return fits;
  endfunction

  // First start within `reach` hclk cycles, or a negative start if there is none
  task automatic sweep_plan(sweep_kind_t kind, int delay, int counters [4], bit [3:0] crossing, int reach,
                            output real start, output longint request_edge, output longint slot_edge,
                            output int beats [4]);
    bit found;

    // A leak epoch boundary close ahead can keep every start out, and is waited for.
    found = 0;
    @(negedge hclk);
    forever begin
      for (int j = 2; j < reach && !found; j++) begin
        found = start_fits(kind, delay, counters, crossing, j, start, request_edge, slot_edge, beats);
      end
      if (found || epoch_steady(cycle - 20, cycle + longint'(real'(SWEEP_HORIZON) * HCLK_PERIOD / period) + 600)) begin
        break;
      end
      wait_cycles(16);
      @(negedge hclk);
    end
    if (!found) begin
      start = -1.0;
      return;
    end

    // A distant start is waited for, so that its events are planned well inside the stack model's
    // 1024 beats.
    while (start - $realtime > real'(SWEEP_HORIZON) * HCLK_PERIOD) begin
      @(negedge hclk);
    end
  endtask

  // The model's leak epochs start a few cycles before the RAM's, so no update is placed near one.
  function automatic bit epoch_steady(longint from, longint to);
    return epoch_at(from - release_cycle, leak_interval) == epoch_at(to - release_cycle, leak_interval);
  endfunction

  // First issue edge from `from` on, clear of refreshes and leak epochs for `slots` slots
  function automatic longint quiet_slot(longint from, int slots);
    longint at;
    bit     fits;
    at = from;
    fits = 0;
    while (!fits) begin
      at++;
      fits = issue_edge(at) && epoch_steady(at - 40, at + 40);
      for (int i = 0; i < slots; i++) begin
        fits = fits && !refresh_at(at + SLOT_CYCLES * i);
      end
    end
    return at;
  endfunction

  // MODEL
  function automatic request_t request_of(int c, int counter);
    request_t request;
    request.channel = c;
    request.group = counter / 128;
    request.lane = counter % 128;
    request.position = counter % 128;
    return request;
  endfunction

  // One event in the model
  function automatic void model_event(int c, int counter, longint at);
    if (units[c].counter_update(counter, epoch_at(at - release_cycle, leak_interval))) begin
      if (requests.push(request_of(c, counter))) begin
        units[c].mark(counter);
      end
    end
  endfunction

  task automatic check_requests(string where, output bit wrong);
    logic [31:0] status;
    reg_read(16'h001C, status);
    wrong = status !== requests.status();
    if (wrong) begin
      fail($sformatf("write sweep %s: REPAIR_STATUS %h, expected %h", where, status, requests.status()));
    end
  endtask

  task automatic pop_requests();
    while (requests.entries.size() != 0) begin
      reg_write(16'h0018, requests.head());
      void'(requests.pop(requests.head()));
    end
  endtask

  // Queue fill, one unit after the other
  task automatic sweep_fill(int rounds);
    bit wrong;
    for (int round = 0; round < rounds; round++) begin
      longint slot_edge;
      int     counter [4];
      int     beat [4];
      slot_edge = quiet_slot(cycle + 60, 4);
      for (int c = 0; c < 4; c++) begin
        counter[c] = free_counters[c].pop_front();
        beat[c] = int'(slot_edge + SLOT_CYCLES * c - 1 - event_lead[2 * c + counter[c] / 128]);
        plan_error(2 * c + counter[c] / 128, beat[c], lane_mask(counter[c] % 128));
        model_event(c, counter[c], slot_edge + SLOT_CYCLES * c);
      end
      wait_cycles(int'(slot_edge - cycle) + 30);
    end
    check_requests("queue filled", wrong);
  endtask

  // Lone crossing, so that unit c is offered to last
  task automatic offer_last(int c);
    longint slot_edge;
    int     counter;
    bit     wrong;
    slot_edge = quiet_slot(cycle + 60, 1);
    counter = free_counters[c].pop_front();
    plan_error(2 * c + counter / 128, int'(slot_edge - 1 - event_lead[2 * c + counter / 128]), lane_mask(counter % 128));
    model_event(c, counter, slot_edge);
    wait_cycles(int'(slot_edge - cycle) + 30);
    check_requests($sformatf("lone crossing in unit %0d", c), wrong);
    pop_requests();
  endtask

  // ONE CASE
  task automatic sweep_case(sweep_kind_t kind, int c, int delay, int value_index, int reach, output bit placed);
    int          counter [4];
    int          beats [4];
    bit [3:0]    crossing;
    real         start;
    real         address_phase;
    real         access_time;
    longint      request_edge;
    longint      slot_edge;
    longint      lane_event;
    longint      write_slot;
    longint      read_slot;
    longint      read_request;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] expected;
    int          response;
    int          offset;
    int          hold;
    bit          wrong;
    string       where;

    placed = 0;
    value = SWEEP_VALUES[value_index];
    crossing = kind == FOUR_UNITS ? 4'b1111 : 4'b0001 << c;
    for (int u = 0; u < 4; u++) begin
      if (crossing[u]) begin
        if (free_counters[u].size() == 0) begin
          fail($sformatf("write sweep has no free counter left in unit %0d", u));
          return;
        end
        counter[u] = free_counters[u].pop_front();
      end
    end

    sweep_plan(kind, delay, counter, crossing, reach, start, request_edge, slot_edge, beats);
    if (start < 0.0) begin
      for (int u = 0; u < 4; u++) begin
        if (crossing[u]) begin
          free_counters[u].push_front(counter[u]);
        end
      end
      return;
    end
    placed = 1;
    offset = int'(first_issue(request_edge) - slot_edge) / SLOT_CYCLES;
    where = $sformatf("%s unit %0d offset k+%0d writing %s", kind_name(kind), c, offset, value_name(value_index));

    // Crossing and lane events
    lane_event = -1;
    if (kind == LANE_NEXT || kind == LANE_SECOND) begin
      lane_event = slot_edge + (kind == LANE_NEXT ? 2 : 4);
    end
    for (int u = 0; u < 4; u++) begin
      if (crossing[u]) begin
        plan_error(2 * u + counter[u] / 128, beats[u], lane_mask(counter[u] % 128));
      end
    end
    if (lane_event >= 0) begin
      plan_error(2 * c + counter[c] / 128, beats[c] + int'(lane_event - slot_edge), lane_mask(counter[c] % 128));
    end

    // Write at the planned address phase
    while ($realtime < start - 0.001) begin
      @(negedge hclk);
    end
    address_phase = $realtime + 0.5 * HCLK_PERIOD;
    ahb_transfer(1, counter_address(c, counter[c]), value, 3'd2, data, response, 1);
    if (response != OKAY) begin
      fail($sformatf("write sweep %s: write answered %0d", where, response));
    end
    access_time = ready_rise - address_phase;
    wait_cycles(16);

    // Slots from the RAM access counts
    if (writes_at(slot_edge + 4) != (kind == FOUR_UNITS ? 4 : 1)) begin
      fail($sformatf("write sweep %s: %0d counter RAM writes of slot k, expected %0d", where,
                     writes_at(slot_edge + 4), kind == FOUR_UNITS ? 4 : 1));
    end
    write_slot = access_slot(request_edge, ready_rise, slot_edge, kind == FOUR_UNITS ? 3 : 0);
    if (write_slot < 0) begin
      fail($sformatf("write sweep %s: no slot of the unit answers when HREADYOUT rose", where));
      hold = 0;
    end else begin
      hold = int'(write_slot - request_edge);
    end
    if (hold > ahb_wait_max(1, write_sweep)) begin
      fail($sformatf("write sweep %s: write waited %0d cycles from its RAM request to its slot, more than %0d",
                     where, hold, ahb_wait_max(1, write_sweep)));
    end
    if (access_time > access_bound(1)) begin
      fail($sformatf("write sweep %s: write took %0.2f ns from its address phase, more than %0.2f ns",
                     where, access_time, access_bound(1)));
    end

    // Mark slot, where it can be told apart
    if (kind != FOUR_UNITS && kind != QUEUE_FULL) begin
      for (longint slot = slot_edge + 4 * SLOT_CYCLES; slot < slot_edge + 20 * SLOT_CYCLES; slot += SLOT_CYCLES) begin
        if (slot != write_slot && !refresh_at(slot) && reads_at(slot + 1) > 0) begin
          int mark;
          mark = int'(slot - slot_edge) / SLOT_CYCLES;
          mark_first[c][kind] = mark_first[c][kind] < 0 || mark < mark_first[c][kind] ? mark : mark_first[c][kind];
          mark_last[c][kind] = mark > mark_last[c][kind] ? mark : mark_last[c][kind];
          break;
        end
      end
    end

    // Expected words, with the write final
    while (crossing != 0) begin
      int u;
      u = requests.next_in_turn(crossing);
      model_event(u, counter[u], slot_edge);
      crossing[u] = 1'b0;
    end
    if (lane_event >= 0 && event_before_access(lane_event, request_edge)) begin
      model_event(c, counter[c], lane_event);
    end
    units[c].counters[counter[c]] = counter_write(value, epoch_at(request_edge - release_cycle, leak_interval));
    if (lane_event >= 0 && !event_before_access(lane_event, request_edge)) begin
      model_event(c, counter[c], lane_event);
    end

    // Read back at a placed address phase
    repeat (2) @(negedge hclk);
    while (request_edge_of($realtime + 0.5 * HCLK_PERIOD) < 0) begin
      @(negedge hclk);
    end
    address_phase = $realtime + 0.5 * HCLK_PERIOD;
    read_request = request_edge_of(address_phase);
    ahb_transfer(0, counter_address(c, counter[c]), '0, 3'd2, word, response, 1);
    wait_cycles(2);
    expected = counter_read(units[c].counters[counter[c]], epoch_at(cycle - release_cycle, leak_interval));
    if (response != OKAY || word[15:0] !== expected[15:0] || word[28] !== expected[28] || word[31:29] !== 3'b000) begin
      fail($sformatf("write sweep %s %h: counter %0d reads %h, expected %h", where, value, counter[c], word, expected));
      if (offsets_failed[c][kind] == 0) begin
        first_failure[c][kind] = $sformatf("writing %s at k+%0d, counter %0d reads %h, expected %h",
                                           value_name(value_index), offset, counter[c], word, expected);
      end
      offsets_failed[c][kind][offset] = 1'b1;
    end
    read_slot = access_slot(read_request, ready_rise, -1, 0);
    if (read_slot < 0 || read_slot - read_request > ahb_wait_max(0, write_sweep)) begin
      fail($sformatf("write sweep %s: read back with its RAM request at edge %0d found in slot %0d", where,
                     read_request, read_slot));
    end
    if (ready_rise - address_phase > access_bound(0)) begin
      fail($sformatf("write sweep %s: read back took %0.2f ns, more than %0.2f ns", where,
                     ready_rise - address_phase, access_bound(0)));
    end

    // Requests filed
    check_requests(where, wrong);
    requests_failed[c][kind][offset] = requests_failed[c][kind][offset] | wrong;
    if (kind != QUEUE_FULL) begin
      pop_requests();
    end

    // A counter that the write left unmarked crosses again in the unit's next case, which shows
    // that the write cleared it.
    if (!units[c].counters[counter[c]][28] && !offsets_failed[c][kind][offset]) begin
      free_counters[c].push_front(counter[c]);
      recross[c] = counter[c];
    end

    sweep_writes[c]++;
    offsets_hit[c][kind][offset] = 1'b1;
    kind_hold[c][kind] = hold > kind_hold[c][kind] ? hold : kind_hold[c][kind];
    longest_hold[c] = hold > longest_hold[c] ? hold : longest_hold[c];
    longest_access[c] = access_time / period > longest_access[c] ? access_time / period : longest_access[c];
  endtask

  // SLOT GRIDS
  // The engines' slot grid starts from the core reset's release. At some core_clk periods the
  // request edges that hclk gives drift slowly against the refresh interval, or keep to a few of its
  // cycles (four of sixteen at 1.00 ns). A case with no start nearby is therefore run again on a
  // grid that a core reset moves by one to three cycles. The last grid searches until the phase
  // between hclk and the refresh interval has come round, which takes at most as many hclk cycles
  // as the period has picoseconds.
  task automatic sweep_arm();
    for (int c = 0; c < 4; c++) begin
      set_threshold(c, 1);
      recross[c] = -1;
      free_counters[c].delete();
      for (int i = 0; i < 142; i++) begin
        free_counters[c].push_back(counter_index(i % 2, i / 2));
      end
    end
  endtask

  // The core reset that moves the grid clears every counter, and no case follows the last grid, so
  // a counter that still waits to cross again crosses here. The units cross one slot apart.
  task automatic sweep_recross();
    longint slot_edge;
    bit     crossed;
    bit     wrong;

    crossed = 0;
    slot_edge = quiet_slot(cycle + 60, 4);
    for (int c = 0; c < 4; c++) begin
      if (recross[c] >= 0 && free_counters[c].size() != 0 && free_counters[c][0] == recross[c]) begin
        int counter;
        int n;
        counter = free_counters[c].pop_front();
        n = 2 * c + counter / 128;
        plan_error(n, int'(slot_edge + SLOT_CYCLES * c - 1 - event_lead[n]), lane_mask(counter % 128));
        model_event(c, counter, slot_edge + SLOT_CYCLES * c);
        crossed = 1;
        recrossed++;
      end
      recross[c] = -1;
    end
    if (crossed) begin
      wait_cycles(int'(slot_edge - cycle) + 30);
      check_requests($sformatf("crossing again at the end of slot grid %0d", grids_used), wrong);
      pop_requests();
    end
  endtask

  task automatic sweep_move_grid(int shift, output bit ready);
    core_reset_assert();
    repeat (CORE_RESET_MIN - 1) @(negedge core_clk);

    // core_reset_release waits for the next falling edge, so release_cycle becomes cycle + 2.
    while ((cycle + 2 - first_release - shift) % (REFRESH_SLOTS * SLOT_CYCLES) != 0) begin
      @(negedge core_clk);
    end
    core_reset_release();
    settle_after_reset();
    set_leak_interval(12'hFFF);
    sweep_calibrate(ready);
    if (ready) begin
      sweep_arm();
    end
  endtask

  // THE SWEEP
  task automatic sweep_counter_writes();
    bit       ready;
    bit       wrong;
    bit       placed;
    bit [2:0] pending [4][SWEEP_KINDS][SWEEP_DELAYS];   // values still to write, by unit, kind and delay
    int       left;

    set_leak_interval(12'hFFF);
    sweep_calibrate(ready);
    if (!ready) begin
      return;
    end
    first_release = release_cycle;
    sweep_arm();
    recrossed = 0;
    left = 0;
    for (int c = 0; c < 4; c++) begin
      sweep_writes[c] = 0;
      longest_hold[c] = 0;
      longest_access[c] = 0.0;
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        offsets_hit[c][kind] = '0;
        offsets_failed[c][kind] = '0;
        requests_failed[c][kind] = '0;
        kind_hold[c][kind] = 0;
        mark_first[c][kind] = -1;
        mark_last[c][kind] = -1;
        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
          pending[c][kind][delay] = '0;
          if (delay <= last_delay(sweep_kind_t'(kind))) begin
            pending[c][kind][delay] = kind == PLAIN ? 3'b111 : 3'b001 << ((delay + c + kind) % 3);
            left += kind == PLAIN ? 3 : 1;
          end
        end
      end
    end

    for (grids_used = 1; left != 0 && grids_used <= SWEEP_GRIDS; grids_used++) begin
      int reach;
      reach = grids_used < SWEEP_GRIDS ? SWEEP_HORIZON : int'(picoseconds(period)) + SWEEP_HORIZON;
      if (grids_used > 1) begin
        sweep_move_grid(grids_used - 1, ready);
        if (!ready) begin
          return;
        end
      end
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        bit [3:0] units_left;
        units_left = '0;
        for (int c = 0; c < 4; c++) begin
          for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
            units_left[c] = units_left[c] || pending[c][kind][delay] != 0;
          end
        end
        if (units_left == 0) begin
          continue;
        end
        if (kind == QUEUE_FULL) begin
          sweep_fill(QUEUE_DEPTH / 4);
        end
        for (int c = 0; c < 4; c++) begin
          if (!units_left[c]) begin
            continue;
          end
          if (kind == FOUR_UNITS && requests.last_grant != c) begin
            offer_last(c);
          end
          for (int delay = 0; delay <= last_delay(sweep_kind_t'(kind)); delay++) begin
            for (int value = 0; value < 3; value++) begin
              if (pending[c][kind][delay][value]) begin
                sweep_case(sweep_kind_t'(kind), c, delay, value, reach, placed);
                if (placed) begin
                  pending[c][kind][delay][value] = 1'b0;
                  left--;
                end
              end
            end
          end
        end
        if (kind == QUEUE_FULL) begin
          pop_requests();
          reg_write(16'h001C, 32'h100);
          requests.overflow = 0;
          check_requests("queue emptied", wrong);
        end
      end
      sweep_recross();
    end
    grids_used--;

    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
      for (int c = 0; c < 4; c++) begin
        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
          if (pending[c][kind][delay] != 0) begin
            fail($sformatf("write sweep finds no start for a %s write at delay %0d in unit %0d on %0d slot grids",
                           kind_name(sweep_kind_t'(kind)), delay, c, grids_used));
          end
        end
      end
    end
    ram_watch = 0;
    sweep_report();
  endtask

  function automatic string offset_list(bit [15:0] offsets);
    string text;
    int    first;
    text = "";
    for (int n = 0; n < 16; n++) begin
      if (offsets[n] && (n == 0 || !offsets[n - 1])) begin
        first = n;
      end
      if (offsets[n] && (n == 15 || !offsets[n + 1])) begin
        text = {text, text.len() ? ", " : "", first == n ? $sformatf("k+%0d", n) : $sformatf("k+%0d to k+%0d", first, n)};
      end
    end
    return text.len() ? text : "none";
  endfunction

  function automatic void sweep_report();
    $display("write sweep ran on %0d slot grid%s, %0d counters crossed again at the end of a grid", grids_used,
             grids_used == 1 ? string'("") : string'("s"), recrossed);
    for (int c = 0; c < 4; c++) begin
      $display("write sweep unit %0d: %0d writes, longest hold %0d cycles from RAM request to slot, longest write %0.1f core cycles from address phase to HREADYOUT (bound %0.1f)",
               c, sweep_writes[c], longest_hold[c], longest_access[c], access_bound(1) / period);
      for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
        $display("write sweep unit %0d %s: offsets %s, %s, longest hold %0d%s%s", c, kind_name(sweep_kind_t'(kind)),
                 offset_list(offsets_hit[c][kind]),
                 mark_first[c][kind] < 0 ? "mark not told apart" :
                 mark_first[c][kind] == mark_last[c][kind] ? $sformatf("mark at k+%0d", mark_first[c][kind]) :
                 $sformatf("mark at k+%0d to k+%0d", mark_first[c][kind], mark_last[c][kind]),
                 kind_hold[c][kind],
                 offsets_failed[c][kind] != 0 ? {", counter wrong after writes at ", offset_list(offsets_failed[c][kind]),
                                                 " (first ", first_failure[c][kind], ")"} : "",
                 requests_failed[c][kind] != 0 ? {", requests wrong after writes at ", offset_list(requests_failed[c][kind])} : "");
      end
    end
  endfunction

  // TEST SELECTION
  // Each test starts from its own process, which keeps the compiled processes small.
  bit test_done = 0;

  initial begin
    wait (settings_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "training") begin
      test_training();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "strobes") begin
      test_strobes();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "txpause") begin
      test_txpause();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "storm") begin
      test_storm();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "queue") begin
      test_queue();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "leak") begin
      test_leak();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "txfault") begin
      test_txfault();
      test_done = 1;
    end
  end

  initial begin
    wait (settings_ready);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1;
    end
  end

  // WATCHDOG
  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    $display("watchdog: test %s still running at %0t ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.941;
    end
    write_sweep = $test$plusargs("write_sweep");
    begin
      int period_ps;
      int high_ps;
      period_ps = int'(period * 1000.0);
      high_ps = period_ps / 2;
      core_high = real'(high_ps) / 1000.0;
      core_low = real'(period_ps - high_ps) / 1000.0;
      strobe_high = core_high;
      strobe_low = core_low;
      half_high = real'(high_ps / 2) / 1000.0;
      half_low = real'((period_ps - high_ps) / 2) / 1000.0;
    end
    hclk_phase = real'(mix(64'(seed) + 64'd77) % 4000) / 1000.0;
    watchdog_ns = 2.0e6;

    // Inputs at rest
    host_wr_valid = '0;
    host_wr_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    worst_latency = 0.0;
    worst_write_latency = 0;
    requests = new();
    for (int c = 0; c < 4; c++) begin
      units[c] = new();
      tx_map[c] = MAP_UNUSED;
      rx_map[c] = MAP_UNUSED;
      host_mode[c] = 0;
      host_count[c] = 0;
      host_store[c] = 0;
      host_taken[c] = 0;
      tx_seq[c] = 0;
      running[c] = 0;
      start_ok[c] = 0;
      reset_start[c] = 0;
      stop_ok[c] = 1;
      suspend_data[c] = 0;
      glitched[c] = 0;
      delivered[c] = 0;
      last_delivery[c] = 0;
      train_armed[c] = 0;
      train_done[c] = 0;
      train_failed[c] = 0;
      aligned[c] = 0;
      lag[c] = 0;
      group_offset[c] = 2'b00;
      repeat_group[c] = -1;
      expected_offset[c] = 0;
      expect_total[c] = 0;
      corrected_total[c] = 0;
      loopback_mode[c] = 0;
      loop_tag_cycle[c] = -1;
      loop_last_beat[c] = 0;
      ready_low_check[c] = 0;
      ready_low_from[c] = 0;
      read_index[c][0] = 0;
      read_index[c][1] = 0;
    end
    for (int n = 0; n < 8; n++) begin
      strobe_phase[n] = real'(mix(64'(seed) * 64'd31 + 64'(n)) % 941) / 1000.0 * period / 0.941;

      // A strobe edge on a core_clk edge would leave their order to the simulator.
      if (strobe_phase[n] < 0.01 * period) begin
        strobe_phase[n] += 0.02 * period;
      end

      strobe_run[n] = 1;
      iteration[n] = 0;
      skew[n] = 0;
      edges_since_release[n] = 0;
      domain_edges[n] = 0;
      domain_reset[n] = 0;
      fourth_edge_cycle[n] = 0;
      rx_always_flip[n] = '0;
      rx_code_flip[n] = '0;
      quiet_group[n] = 0;
      map_either[n] = 0;
      alternate_slots[n] = '1;
      burst_periods[n] = 0;
      tx_stuck_one[n] = '0;
      tx_lenient_until[n] = 0;
      tx_last_seq[n] = -1;
      tx_captures[n] = 0;
      tx_launched[n] = 0;
      for (int i = 0; i < 1024; i++) begin
        plan_beat[n][i] = -1;
        plan_mask[n][i] = '0;
      end
      for (int i = 0; i < 64; i++) begin
        ring_beat[n][i] = -1;
        ring_time[n][i] = 0.0;
        ring_cycle[n][i] = 0;
        ring_data[n][i] = '0;
        ring_error[n][i] = 0;
        ring_event[n][i] = no_event();
        ring_alternate[n][i] = no_event();
        ring_captured[n][i] = 0;
      end
    end

    // Per-test strobes
    case (test_name)
      "training": begin
        strobe_phase[0] = 0.05 * period;
        strobe_phase[1] = 0.60 * period;
        strobe_phase[2] = 0.30 * period;
        strobe_phase[3] = 0.35 * period;
        skew[3] = 1;
        strobe_phase[4] = 0.80 * period;
        strobe_phase[5] = 0.20 * period;
        skew[4] = 1;
        strobe_phase[6] = 0.02 * period;
        strobe_phase[7] = 0.97 * period;
        for (int n = 1; n < 8; n += 2) begin
          strobe_run[n] = 0;
        end
      end
      "strobes": begin
        strobe_run[3] = 0;
        strobe_run[6] = 0;
        strobe_run[7] = 0;
        strobe_run[4] = 0;
      end
      default: ;
    endcase
    if (test_name == "leak") begin
      watchdog_ns = 1.0e6;
    end else begin
      watchdog_ns = 4.0e5;
    end
    settings_ready = 1;

    // Training: odd strobes start one edge after the even ones once reset ends
    if (test_name == "training") begin
      fork
        begin
          wait (core_rst_n === 1'b1);
          @(posedge tsv_rx_strb[0]);
          @(posedge tsv_rx_strb[0]);
          for (int n = 1; n < 8; n += 2) begin
            strobe_run[n] = 1;
          end
        end
      join_none
    end

    if (!(test_name inside {"workload", "errors", "training", "strobes", "txpause", "resets", "storm", "queue", "leak", "txfault", "ahb"})) begin
      fail($sformatf("no test named %s", test_name));
      test_done = 1;
    end
    wait (test_done);
    check_log_reads();
    wait (failures.size() == 0);
    #1;

    $display("test %s seed %0d: %0d cycles, %0d bus accesses, %0d errors", test_name, seed, cycle, ahb_accesses, errors);
    if (errors == 0) begin
      $display("worst read latency %0.2f cycles, worst write latency %0d cycles", worst_latency, worst_write_latency);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
