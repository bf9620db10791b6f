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
  bit          strobe_run [8];
  logic        strobe_line [8];
  logic [73:0] rx_lanes [8];
  int          iteration [8];
  int          skew [8];
  int          edges_since_release [8];
  logic [73:0] rx_always_flip [8];
  logic [73:0] plan_mask [8][1024];
  int          plan_beat [8][1024];

  // Beats sent, by beat index modulo 64
  int          ring_beat [8][64];
  real         ring_time [8][64];
  logic [63:0] ring_data [8][64];
  bit          ring_error [8][64];
  event_t      ring_event [8][64];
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
        stack_send(n);
        #(strobe_low);
        if (strobe_run[n]) begin
          strobe_line[n] = 1'b1;
          stack_edge(n);
        end
        #(strobe_high);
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
    end else begin
      codeword = encode(stack_data(n, beat));
    end

    filler_low = mix({32'(seed), 32'(beat)} + 64'(n));
    filler_high = mix(filler_low);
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
    ring_captured[n][slot] = 0;
  endtask

  task automatic stack_edge(int n);
    int slot;
    slot = (iteration[n] - skew[n]) & 63;
    ring_time[n][slot] = $realtime;
    ring_captured[n][slot] = 1;
    if (core_rst_n === 1'b1 && !core_in_reset) begin
      edges_since_release[n]++;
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
  bit     stop_ok [4];           // a stop of the stream is expected or tolerated
  bit     suspend_data [4];      // a strobe stopped under a running stream
  longint delivered [4];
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
      if (latency > READ_LATENCY_MAX + 0.001) begin
        fail($sformatf("channel %0d group %0d read latency %0.2f cycles", c, g, latency));
      end
      found[g] = ring_event[n][slot];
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
    end
    for (int n = 0; n < 8; n++) begin
      tx_lenient_until[n] = cycle + RESET_ACTS;
      edges_since_release[n] = 0;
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
    end
    for (int c = 0; c < 4; c++) begin
      start_ok[c] = 1;
      ready_low_check[c] = 0;
      units[c].clear();
      expect_entry[c].delete();
      expect_cycle[c].delete();
      expect_either[c].delete();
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
          !(expect_either[c][first + j] && entry[35:0] === {expect_entry[c][first + j][17:0], expect_entry[c][first + j][35:18]})) begin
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

  // COMMON START
  task automatic start_run();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    core_in_reset = 1;
    reset_cycle = 0;
    wait (settings_ready);
    repeat (RESET_ACTS) @(negedge core_clk);
    judging = 1;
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

    start_run();
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 1;
    end
    settle_after_reset();
    wait_cycles(100);

    start_cycle = cycle;
    start_time = $realtime;
    for (int n = 0; n < 8; n++) begin
      sent[n] = tx_launched[n];
    end
    for (int c = 0; c < 4; c++) begin
      got[c] = delivered[c];
    end
    wait_cycles(2000);
    window = $realtime - start_time;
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

    // A strobe that stops under a running stream
    stop_ok[0] = 1;
    start_ok[0] = 0;
    suspend_data[0] = 1;
    strobe_run[1] = 0;
    wait_cycles(30);
    if (running[0]) begin
      fail("channel 0 still streams with a stopped strobe");
    end
    expect_entry[0].push_back({event_field(slip_event(15)), 18'd0});
    expect_cycle[0].push_back(-1);
    expect_either[0].push_back(0);
    expect_total[0]++;
    strobe_run[1] = 1;
    wait_cycles(60);
    if (running[0]) begin
      fail("channel 0 restarted after a slip without a receive disable");
    end
    suspend_data[0] = 0;
    set_control(0, 3'b001);
    set_control(0, 3'b011);
    wait_running(0);
    stop_ok[0] = 0;
    check_log(0, 1);

    // A strobe that stopped while receive was off has still been seen writing, so the stream starts and slips.
    // The two stops are two strobe edges apart, so the pointer has moved an even and an odd number of pairs.
    for (int attempt = 0; attempt < 2; attempt++) begin
      longint delivered_before;
      set_control(0, 3'b001);
      stop_ok[0] = 1;
      suspend_data[0] = 1;
      while (edges_since_release[0] % 4 != 2 * attempt) begin
        @(posedge tsv_rx_strb[0]);
      end
      strobe_run[0] = 0;
      delivered_before = delivered[0];
      set_control(0, 3'b011);
      wait_cycles(30);
      if (delivered[0] == delivered_before || running[0]) begin
        fail($sformatf("channel 0 delivered %0d beats with strobe 0 stopped, expected a start and a slip", delivered[0] - delivered_before));
      end
      expect_entry[0].push_back({18'd0, event_field(slip_event(15))});
      expect_cycle[0].push_back(-1);
      expect_either[0].push_back(0);
      expect_total[0]++;
      strobe_run[0] = 1;
      set_control(0, 3'b001);
      suspend_data[0] = 0;
      set_control(0, 3'b011);
      wait_running(0);
      stop_ok[0] = 0;
    end
    check_log(0, 2);

    // Strobes that stop during a reset and start late after it
    core_reset_assert();
    wait_cycles(10);
    strobe_run[2] = 0;
    strobe_run[5] = 0;
    wait_cycles(CORE_RESET_MIN - 10);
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
    join
    settle_after_reset();
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
      check_log(c, 2);
    end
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

    // Both resets at their minimum together in mid-traffic
    fork
      core_reset(CORE_RESET_MIN);
      hclk_reset(HCLK_RESET_MIN);
    join
    first_cycle_read(16'h0000, BLOCK_ID);
    reg_expect(16'h001C, 32'h0);
    settle_after_reset();
    wait_cycles(50);
    for (int c = 0; c < 4; c++) begin
      host_mode[c] = 0;
    end
    wait_cycles(20);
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
  endtask

  task automatic test_leak();
    logic [31:0] word;
    logic [31:0] previous_value;
    longint      written;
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
    reg_write(counter_address(0, 100), 32'hFFFF);
    reg_write(counter_address(1, counter_index(1, 73)), 32'd5000);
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

    reg_read(counter_address(0, 100), word);
    epochs = (cycle - written) / 16;
    if (int'(word[15:0]) < 16'hFFFF - epochs - 3 || int'(word[15:0]) > 16'hFFFF - epochs + 3) begin
      fail($sformatf("an idle counter reads %0d after %0d epochs from 65535", word[15:0], epochs));
    end
    reg_read(counter_address(1, counter_index(1, 73)), word);
    if (int'(word[15:0]) < 5000 - epochs - 3 || int'(word[15:0]) > 5000 - epochs + 3) begin
      fail($sformatf("an idle counter reads %0d after %0d epochs from 5000", word[15:0], epochs));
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
    int          elapsed;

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
    reg_write(counter_address(2, 10), 32'h1000_03E8);
    started = cycle;
    reg_read(counter_address(2, 10), first_word);
    if (first_word[28] !== 1'b1 || first_word[15:0] > 1000 || first_word[15:0] < 990) begin
      fail($sformatf("counter read back %h after writing 1000 marked", first_word));
    end
    wait_cycles(800);
    reg_read(counter_address(2, 10), word);
    elapsed = int'((cycle - started) / 16);
    if (int'(word[15:0]) > 1000 - elapsed + 3 || int'(word[15:0]) < 1000 - elapsed - 3) begin
      fail($sformatf("counter reads %0d after %0d cycles at LEAK_INTERVAL 0", word[15:0], cycle - started));
    end
    if (int'(12'(word[27:16] - first_word[27:16])) > elapsed + 2 || int'(12'(word[27:16] - first_word[27:16])) < elapsed - 2) begin
      fail($sformatf("epoch moved from %0d to %0d in %0d cycles", first_word[27:16], word[27:16], cycle - started));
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
    settle_after_reset();
  endtask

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
    begin
      int period_ps;
      int high_ps;
      period_ps = int'(period * 1000.0);
      high_ps = period_ps / 2;
      core_high = real'(high_ps) / 1000.0;
      core_low = real'(period_ps - high_ps) / 1000.0;
      strobe_high = core_high;
      strobe_low = core_low;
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
      stop_ok[c] = 1;
      suspend_data[c] = 0;
      delivered[c] = 0;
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
      strobe_run[n] = 1;
      iteration[n] = 0;
      skew[n] = 0;
      edges_since_release[n] = 0;
      rx_always_flip[n] = '0;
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
        ring_data[n][i] = '0;
        ring_error[n][i] = 0;
        ring_event[n][i] = no_event();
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
