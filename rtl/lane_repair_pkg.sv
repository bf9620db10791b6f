// Broken-lane slots of a lane group and the shifts that steer around them.
package lane_repair_pkg;

  import secded_pkg::CODE_BITS;

  localparam int LANES = 74;
  localparam logic [1:0] DRIVE_ZERO = 2'd3;

  // USED SLOTS
  // The map holds slot A in [6:0] and slot B in [13:7]. B naming A's lane counts once.
  function automatic logic [1:0] slot_used(input logic [13:0] map);
    logic a_used;
    logic b_used;
    a_used = map[6:0] < 7'(LANES);
    b_used = map[13:7] < 7'(LANES) && !(a_used && map[13:7] == map[6:0]);
    return {b_used, a_used};
  endfunction

  // RECEIVE SHIFT
  // Codeword bit c comes from the c-th healthy lane, which is lane c plus this shift.
  function automatic logic [1:0] receive_shift(input logic [13:0] map, input int position);
    logic [1:0] used;
    logic past_first;
    logic past_second;
    used = slot_used(map);
    past_first = (used[0] && int'(map[6:0]) <= position) || (used[1] && int'(map[13:7]) <= position);
    past_second = (&used) && int'(map[6:0]) <= position + 1 && int'(map[13:7]) <= position + 1;
    return {1'b0, past_first} + {1'b0, past_second};
  endfunction

  // TRANSMIT SHIFT
  // Lane p carries codeword bit p less the broken lanes below it, or 0 where it is broken or past the codeword.
  function automatic logic [1:0] transmit_shift(input logic [13:0] map, input int lane);
    logic [1:0] used;
    logic broken;
    logic [1:0] below;
    used = slot_used(map);
    broken = (used[0] && int'(map[6:0]) == lane) || (used[1] && int'(map[13:7]) == lane);
    below = {1'b0, used[0] && int'(map[6:0]) < lane} + {1'b0, used[1] && int'(map[13:7]) < lane};
    if (broken || lane - int'(below) > CODE_BITS - 1) begin
      return DRIVE_ZERO;
    end
    return below;
  endfunction

endpackage
