// Reference model of the Whirligig-ECC link code, repair maps, event unit, repair queue and registers.
package whirligig_model_pkg;

  // SIZES
  localparam int CHANNELS = 4;
  localparam int GROUPS = 8;
  localparam int LANES = 74;
  localparam int CODEWORD_BITS = 72;
  localparam int COUNTERS = 256;
  localparam int LOG_ENTRIES = 256;
  localparam int QUEUE_DEPTH = 16;

  // LATENCIES AND LENGTHS
  localparam int WRITE_LATENCY_MAX = 6;
  // The RTL runs without clock trees, so the read bound is the specification's 6.4 cycles with
  // offset 1 less its 0.4-cycle allowance for insertion. The requirement itself is 7.
  localparam real READ_LATENCY_MAX = 6.0;
  localparam int RX_MAP_SETTLE = 4;
  localparam int RAM_CLEAR_CYCLES = 256;
  localparam int CORE_RESET_MIN = 32;
  localparam int HCLK_RESET_MIN = 4;
  localparam int FILL_MAX = 4;
  localparam int REFRESH_PERIOD = 4096;

  // COUNTER ENGINE SLOTS
  // An AHB access to the counter window is timed from the edge that raises its RAM request to the
  // issue edge of its slot, and its answer leaves the engine 4 cycles after that edge.
  localparam int SLOT_CYCLES = 2;
  localparam int REFRESH_SLOTS = 8;
  localparam int AHB_ANSWER_CYCLES = 4;
  localparam int AHB_WAIT_MAX = 2;
  localparam int AHB_HELD_WRITE_WAIT_MAX = 18;

  // CONSTANTS
  localparam logic [63:0] TRAINING_PATTERN = 64'hC3A5_5A3C_0FF0_96E1;
  localparam logic [31:0] BLOCK_ID = 32'h57EC_0001;
  localparam logic [27:0] MAP_UNUSED = 28'hFFF_FFFF;

  // EVENT TYPES
  localparam logic [1:0] EVENT_CORRECTED = 2'd0;
  localparam logic [1:0] EVENT_UNCORRECTABLE = 2'd1;
  localparam logic [1:0] EVENT_SLIP = 2'd2;
  localparam logic [1:0] EVENT_TRAINING = 2'd3;

  // SEC-DED COLUMNS
  localparam logic [7:0] DATA_COLUMNS [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57
  };

  function automatic logic [7:0] column(int position);
    if (position >= 64) begin
      return 8'(1 << (position - 64));
    end
    return DATA_COLUMNS[position];
  endfunction

  function automatic logic [63:0] column_mask(int check);
    logic [63:0] mask;
    for (int c = 0; c < 64; c++) begin
      mask[c] = DATA_COLUMNS[c][check];
    end
    return mask;
  endfunction

  // Data bits that feed each check bit
  localparam logic [63:0] CHECK_MASKS [8] = '{
    column_mask(0), column_mask(1), column_mask(2), column_mask(3),
    column_mask(4), column_mask(5), column_mask(6), column_mask(7)
  };

  function automatic logic [7:0] check_bits(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & CHECK_MASKS[j]);
    end
    return check;
  endfunction

  function automatic logic [71:0] encode(logic [63:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic logic [7:0] syndrome(logic [71:0] codeword);
    return check_bits(codeword[63:0]) ^ codeword[71:64];
  endfunction

  // Position whose column equals the syndrome, or -1.
  function automatic int position_of(logic [7:0] value);
    for (int c = 0; c < CODEWORD_BITS; c++) begin
      if (column(c) == value) begin
        return c;
      end
    end
    return -1;
  endfunction

  // DECODER
  typedef struct {
    logic [63:0] data;
    bit          corrected;
    bit          uncorrectable;
    logic [7:0]  syndrome;
    int          position;
  } decode_t;

  function automatic decode_t decode(logic [71:0] codeword);
    decode_t result;
    result.data = codeword[63:0];
    result.syndrome = syndrome(codeword);
    result.corrected = 0;
    result.uncorrectable = 0;
    result.position = 0;
    if (result.syndrome != 0) begin
      int position;
      position = position_of(result.syndrome);
      if (position < 0) begin
        result.uncorrectable = 1;
      end else begin
        result.corrected = 1;
        result.position = position;
        if (position < 64) begin
          result.data[position] = ~result.data[position];
        end
      end
    end
    return result;
  endfunction

  // REPAIR MAPS
  function automatic logic [73:0] broken_lanes(logic [13:0] slots);
    logic [73:0] broken;
    broken = '0;
    if (slots[6:0] < LANES) begin
      broken[slots[6:0]] = 1'b1;
    end
    if (slots[13:7] < LANES) begin
      broken[slots[13:7]] = 1'b1;
    end
    return broken;
  endfunction

  // Both maps put codeword bit c on the c-th lane outside the broken set.
  function automatic int lane_of_position(int position, logic [13:0] slots);
    logic [73:0] broken;
    int count;
    broken = broken_lanes(slots);
    count = 0;
    for (int p = 0; p < LANES; p++) begin
      if (!broken[p]) begin
        if (count == position) begin
          return p;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // Used slots in ascending order, a repeated lane once
  function automatic void sorted_slots(logic [13:0] slots, output int count, output int low, output int high);
    int first;
    int second;
    first = slots[6:0];
    second = slots[13:7];
    count = 0;
    low = 0;
    high = 0;
    if (first >= LANES) begin
      first = second;
      second = LANES;
    end
    if (first >= LANES) begin
      return;
    end
    if (second >= LANES || second == first) begin
      count = 1;
      low = first;
      return;
    end
    count = 2;
    low = first < second ? first : second;
    high = first < second ? second : first;
  endfunction

  function automatic logic [73:0] below(int lane);
    return (74'd1 << lane) - 74'd1;
  endfunction

  // Bits from `lane` up move one place up, leaving `lane` empty.
  function automatic logic [73:0] open_gap(logic [73:0] value, int lane);
    return (value & below(lane)) | ((value & ~below(lane)) << 1);
  endfunction

  function automatic logic [73:0] close_gap(logic [73:0] value, int lane);
    return (value & below(lane)) | ((value >> 1) & ~below(lane));
  endfunction

  // Lanes from a codeword, with filler on the lanes that carry none
  function automatic logic [73:0] spread(logic [71:0] codeword, logic [13:0] slots, logic [73:0] filler);
    logic [73:0] lanes;
    logic [73:0] used;
    int          count;
    int          low;
    int          high;
    sorted_slots(slots, count, low, high);
    lanes = {2'b00, codeword};
    used = {2'b00, {72{1'b1}}};
    if (count >= 1) begin
      lanes = open_gap(lanes, low);
      used = open_gap(used, low);
    end
    if (count == 2) begin
      lanes = open_gap(lanes, high);
      used = open_gap(used, high);
    end
    return (lanes & used) | (filler & ~used);
  endfunction

  function automatic logic [71:0] gather(logic [73:0] lanes, logic [13:0] slots);
    logic [73:0] value;
    int          count;
    int          low;
    int          high;
    sorted_slots(slots, count, low, high);
    value = lanes;
    if (count == 2) begin
      value = close_gap(value, high);
    end
    if (count >= 1) begin
      value = close_gap(value, low);
    end
    return value[71:0];
  endfunction

  // Lanes that carry no codeword bit
  function automatic logic [73:0] idle_lanes(logic [13:0] slots);
    return ~spread('1, slots, '0);
  endfunction

  // Slots of group g out of a 28-bit map register
  function automatic logic [13:0] group_slots(logic [27:0] map, int group);
    return group ? map[27:14] : map[13:0];
  endfunction

  function automatic logic [27:0] make_map(int slot_a0, int slot_b0, int slot_a1, int slot_b1);
    return {7'(slot_b1), 7'(slot_a1), 7'(slot_b0), 7'(slot_a0)};
  endfunction

  // EVENTS
  typedef struct {
    bit         valid;
    logic [1:0] kind;
    logic [7:0] syndrome;
    int         position;
    int         lane;
  } event_t;

  function automatic event_t no_event();
    event_t result;
    result.valid = 0;
    result.kind = '0;
    result.syndrome = '0;
    result.position = 0;
    result.lane = 0;
    return result;
  endfunction

  // Event of a delivered half, decoded through its receive map
  function automatic event_t beat_event(decode_t decoded, logic [13:0] slots);
    event_t result;
    result = no_event();
    if (decoded.corrected) begin
      result.valid = 1;
      result.kind = EVENT_CORRECTED;
      result.syndrome = decoded.syndrome;
      result.position = decoded.position;
      result.lane = lane_of_position(decoded.position, slots);
    end else if (decoded.uncorrectable) begin
      result.valid = 1;
      result.kind = EVENT_UNCORRECTABLE;
      result.syndrome = decoded.syndrome;
    end
    return result;
  endfunction

  function automatic event_t slip_event(int fill);
    event_t result;
    result = no_event();
    result.valid = 1;
    result.kind = EVENT_SLIP;
    result.syndrome = 8'(fill & 15);
    return result;
  endfunction

  function automatic event_t training_event();
    event_t result;
    result = no_event();
    result.valid = 1;
    result.kind = EVENT_TRAINING;
    return result;
  endfunction

  // EVENT LOG
  function automatic logic [17:0] event_field(event_t value);
    if (!value.valid) begin
      return '0;
    end
    return {1'b1, value.kind, value.syndrome, 7'(value.lane)};
  endfunction

  function automatic logic [63:0] log_entry(logic [27:0] timestamp, event_t group0, event_t group1);
    return {timestamp, event_field(group1), event_field(group0)};
  endfunction

  // LEAKY-BUCKET COUNTERS
  function automatic logic [11:0] epoch_at(longint cycles, int interval);
    return 12'(cycles / (16 * (longint'(interval) + 1)));
  endfunction

  function automatic logic [15:0] leaked_count(logic [31:0] word, logic [11:0] epoch);
    logic [11:0] elapsed;
    elapsed = epoch - word[27:16];
    if (word[15:0] <= 16'(elapsed)) begin
      return '0;
    end
    return word[15:0] - 16'(elapsed);
  endfunction

  function automatic logic [31:0] counter_word(logic [15:0] count, logic [11:0] epoch, bit marked);
    return {3'b000, marked, epoch, count};
  endfunction

  // One corrected event on a counter word
  function automatic logic [31:0] counter_event(logic [31:0] word, logic [11:0] epoch);
    logic [15:0] count;
    count = leaked_count(word, epoch);
    if (count != 16'hFFFF) begin
      count = count + 1;
    end
    return counter_word(count, epoch, word[28]);
  endfunction

  function automatic logic [31:0] counter_refresh(logic [31:0] word, logic [11:0] epoch);
    return counter_word(leaked_count(word, epoch), epoch, word[28]);
  endfunction

  function automatic logic [31:0] counter_read(logic [31:0] word, logic [11:0] epoch);
    return counter_word(leaked_count(word, epoch), epoch, word[28]);
  endfunction

  function automatic logic [31:0] counter_write(logic [31:0] data, logic [11:0] epoch);
    return counter_word(data[15:0], epoch, data[28]);
  endfunction

  function automatic int counter_index(int group, int lane);
    return group * 128 + lane;
  endfunction

  // SLOT ORDER
  // With the write hold, a counter write waits while an update is in flight or a repair request is
  // held, which is two slots to drain, the queue's answer after three other units, a refresh and
  // the mark. Reads are never held.
  function automatic int ahb_wait_max(bit write, bit write_hold);
    return write && write_hold ? AHB_HELD_WRITE_WAIT_MAX : AHB_WAIT_MAX;
  endfunction

  // A waiting access keeps events out of every slot until its own, in either release. An event goes
  // ahead of the access only if its slot was issued no later than the edge that raised the request.
  function automatic bit event_before_access(longint event_issue, longint request_edge);
    return event_issue <= request_edge;
  endfunction

  // REPAIR REQUESTS
  typedef struct {
    int channel;
    int group;
    int lane;
    int position;
  } request_t;

  function automatic logic [31:0] request_word(request_t value);
    return {1'b1, 14'b0, 2'(value.channel), 1'(value.group), 7'(value.lane), 7'(value.position)};
  endfunction

  class event_unit_model;
    logic [31:0] counters [COUNTERS];
    logic [63:0] log_words [LOG_ENTRIES];
    int          log_pointer;
    int          log_written;
    int          threshold;

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < COUNTERS; i++) begin
        counters[i] = '0;
      end
      for (int i = 0; i < LOG_ENTRIES; i++) begin
        log_words[i] = '0;
      end
      log_pointer = 0;
      log_written = 0;
      threshold = 100;
    endfunction

    function void add_entry(logic [63:0] entry);
      log_words[log_pointer] = entry;
      log_pointer = (log_pointer + 1) % LOG_ENTRIES;
      log_written++;
    endfunction

    // Returns 1 when the update crosses the threshold on an unmarked counter.
    function bit counter_update(int index, logic [11:0] epoch);
      counters[index] = counter_event(counters[index], epoch);
      return threshold != 0 && counters[index][15:0] >= 16'(threshold) && !counters[index][28];
    endfunction

    function void mark(int index);
      counters[index][28] = 1'b1;
    endfunction
  endclass

  class repair_queue_model;
    request_t entries [$];
    bit       overflow;
    int       refused;
    int       last_grant;              // unit offered to last, accepted or refused

    function new();
      clear();
    endfunction

    function void clear();
      entries.delete();
      overflow = 0;
      refused = 0;
      last_grant = 0;
    endfunction

    function bit push(request_t value);
      last_grant = value.channel;
      if (entries.size() >= QUEUE_DEPTH) begin
        overflow = 1;
        if (refused < 16'hFFFF) begin
          refused++;
        end
        return 0;
      end
      entries.push_back(value);
      return 1;
    endfunction

    function logic [31:0] head();
      if (entries.size() == 0) begin
        return '0;
      end
      return request_word(entries[0]);
    endfunction

    function bit pop(logic [31:0] value);
      if (entries.size() != 0 && value == head()) begin
        void'(entries.pop_front());
        return 1;
      end
      return 0;
    endfunction

    function logic [31:0] status();
      return {16'(refused), 7'b0, overflow, 3'b0, 5'(entries.size())};
    endfunction

    // Units that offer in the same cycle are taken in turn, starting after the one offered to last.
    function int next_in_turn(bit [3:0] offering);
      for (int step = 1; step <= 4; step++) begin
        if (offering[(last_grant + step) % 4]) begin
          return (last_grant + step) % 4;
        end
      end
      return -1;
    endfunction

    function bit irq(logic [1:0] enable);
      return (enable[0] && entries.size() != 0) || (enable[1] && overflow);
    endfunction
  endclass

  // REGISTER MAP
  typedef enum int {
    UNMAPPED,
    READ_ONLY,
    READ_WRITE,
    WRITE_ONLY,
    WRITE_ONE_CLEAR,
    CLEAR_ON_WRITE,
    COUNTER_WORD,
    LOG_WORD
  } access_t;

  typedef struct {
    access_t    access;
    logic [31:0] reset;
    logic [31:0] writable;
    bit          status;
  } register_t;

  function automatic register_t entry(access_t access, logic [31:0] reset, logic [31:0] writable, bit status);
    register_t info;
    info.access = access;
    info.reset = reset;
    info.writable = writable;
    info.status = status;
    return info;
  endfunction

  // Status words change with the traffic, so their reads are not compared with a reset value.
  function automatic register_t register_info(logic [15:0] address);
    if (address[1:0] != 0) begin
      return entry(UNMAPPED, '0, '0, 0);
    end
    if (address < 16'h0020) begin
      case (address[4:2])
        3'd0: return entry(READ_ONLY, BLOCK_ID, '0, 0);
        3'd1: return entry(READ_WRITE, '0, 32'h3, 0);
        3'd2: return entry(READ_ONLY, '0, '0, 1);
        3'd3: return entry(READ_WRITE, 32'h0FF, 32'hFFF, 0);
        3'd4: return entry(READ_ONLY, '0, '0, 1);
        3'd5: return entry(READ_ONLY, '0, '0, 1);
        3'd6: return entry(WRITE_ONLY, '0, '0, 0);
        default: return entry(WRITE_ONE_CLEAR, '0, 32'h100, 1);
      endcase
    end
    if (address >= 16'h0100 && address < 16'h0500 && address[7:0] < 8'h20) begin
      case (address[4:2])
        3'd0: return entry(READ_WRITE, 32'h3, 32'h7, 0);
        3'd1: return entry(READ_ONLY, '0, '0, 1);
        3'd2: return entry(READ_WRITE, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 0);
        3'd3: return entry(READ_WRITE, 32'h0FFF_FFFF, 32'h0FFF_FFFF, 0);
        3'd4: return entry(READ_WRITE, 32'd100, 32'hFFFF, 0);
        3'd5: return entry(CLEAR_ON_WRITE, '0, '0, 1);
        3'd6: return entry(CLEAR_ON_WRITE, '0, '0, 1);
        default: return entry(READ_ONLY, '0, '0, 1);
      endcase
    end
    if (address >= 16'h4000 && address < 16'h5000) begin
      return entry(COUNTER_WORD, '0, 32'h1000_FFFF, 0);
    end
    if (address >= 16'h8000 && address < 16'hA000) begin
      return entry(LOG_WORD, '0, '0, 1);
    end
    return entry(UNMAPPED, '0, '0, 0);
  endfunction

  function automatic logic [15:0] channel_register(int channel, int offset);
    return 16'(16'h0100 + 16'h0100 * channel + offset);
  endfunction

  function automatic logic [15:0] counter_address(int channel, int index);
    return 16'(16'h4000 + 16'h0400 * channel + 4 * index);
  endfunction

  function automatic logic [15:0] log_address(int channel, int index);
    return 16'(16'h8000 + 16'h0800 * channel + 8 * index);
  endfunction

  // TEST DATA
  // A 64-bit mixer for data that the bench can regenerate from its index.
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

endpackage
