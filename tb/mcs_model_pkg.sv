// Muskingum-MCS reference model

package mcs_model_pkg;

  localparam int WEIGHT_WIDTH = 6;
  localparam int LANES = 64;
  localparam int WEIGHT_MAX = (1 << WEIGHT_WIDTH) - 1;
  localparam int WEIGHT_BIAS = 1 << (WEIGHT_WIDTH - 1);
  localparam int AGE_MAX = 255;

  // Head cell bounds, in slots as head cell
  localparam int HEAD_BOUND = 160;
  localparam int HEAD_BOUND_CLAMPED = 128;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PWR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_PWR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_SLOT_COUNT = 12'h010;
  localparam logic [11:0] ADDR_GRANT_COUNT = 12'h014;
  localparam logic [11:0] ADDR_OUT_DROP_LO = 12'h018;
  localparam logic [11:0] ADDR_OUT_DROP_HI = 12'h01C;
  localparam logic [31:0] ID_VALUE = {24'h4D4300, 8'(WEIGHT_WIDTH)};

  // A transfer outside the map gets the two-cycle ERROR response
  function automatic bit unlisted(logic [11:0] address);
    return address[11:5] != '0;
  endfunction

  typedef logic [63:0] mask_t;

  function automatic int popcount(mask_t value);
    int total = 0;
    /* verilator unroll_disable */
    for (int bit_index = 0; bit_index < 64; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  function automatic int weight(int age, int count);
    int value = age - count + WEIGHT_BIAS;
    if (value < 0)
      value = 0;
    if (value > WEIGHT_MAX)
      value = WEIGHT_MAX;
    return value;
  endfunction

  function automatic int rotated_priority(int lane, int offset);
    return (lane - offset + 128) % 64;
  endfunction

  // Offset of the next slot; it counts modulo 32 into a slot in which the clamp is applied
  function automatic int next_offset(int offset, bit clamp);
    return clamp ? (offset + 1) % 32 : (offset + 1) % 64;
  endfunction

  // Reset of tiles 4 to 7 in the next slot. SW_RESET starts it, and a tile in
  // reset stays in it while its clamp applies.
  function automatic bit next_switched_reset(bit in_reset, bit sw_reset, bit clamp);
    return sw_reset || (in_reset && clamp);
  endfunction

  function automatic int next_age(int age);
    return (age >= AGE_MAX) ? AGE_MAX : age + 1;
  endfunction

  // True when lane a beats lane b: weight highest first, then rotated priority lowest
  function automatic bit outranks(int weight_a, int lane_a, int weight_b, int lane_b, int offset);
    if (weight_a != weight_b)
      return weight_a > weight_b;
    return rotated_priority(lane_a, offset) < rotated_priority(lane_b, offset);
  endfunction

  // One slot's matching. A lane requests output j when residue bit j is set
  // and its tile is live. The select of output j is {valid, input}.
  function automatic void schedule(input mask_t residue[64], input int age[64], input int count[64],
                                   input bit [7:0] tile_live, input bit enable, input int offset,
                                   output mask_t grant[64], output logic [6:0] select[64]);
    int lane_weight[64];

    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      grant[lane] = '0;
      lane_weight[lane] = weight(age[lane], count[lane]);
    end

    /* verilator unroll_disable */
    for (int output_index = 0; output_index < 64; output_index++) begin
      int winner = -1;
      select[output_index] = '0;
      /* verilator unroll_disable */
      for (int lane = 0; lane < 64; lane++) begin
        if (tile_live[lane / 8] && residue[lane][output_index]) begin
          if (winner < 0 || outranks(lane_weight[lane], lane, lane_weight[winner], winner, offset))
            winner = lane;
        end
      end
      if (enable && winner >= 0) begin
        grant[winner][output_index] = 1'b1;
        select[output_index] = {1'b1, 6'(winner)};
      end
    end
  endfunction

  // Requested outputs of a slot, for the utilization figure
  function automatic mask_t requested(input mask_t residue[64], input bit [7:0] tile_live);
    mask_t any = '0;
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++)
      if (tile_live[lane / 8])
        any |= residue[lane];
    return any;
  endfunction

  // Zero the selects of dropped outputs, as if not granted
  function automatic void drop_selects(inout logic [6:0] select[64], input mask_t drop);
    /* verilator unroll_disable */
    for (int output_index = 0; output_index < 64; output_index++)
      if (drop[output_index])
        select[output_index] = '0;
  endfunction

  // Select beat of one half: output 32h+k in bits 7k+6:7k
  function automatic logic [223:0] select_beat(input logic [6:0] select[64], input int half);
    logic [223:0] beat = '0;
    /* verilator unroll_disable */
    for (int k = 0; k < 32; k++)
      beat[7 * k +: 7] = select[32 * half + k];
    return beat;
  endfunction

  // Directed checks of the rule itself; returns the number of failures
  function automatic int self_test();
    mask_t residue[64];
    int age[64];
    int count[64];
    mask_t grant[64];
    logic [6:0] select[64];
    int failures = 0;

    // Check the weight formula and its clamps
    if (weight(0, 64) != 0) failures++;
    if (weight(0, 1) != WEIGHT_BIAS - 1) failures++;
    if (weight(255, 1) != WEIGHT_MAX) failures++;
    if (weight(95, 64) != WEIGHT_MAX) failures++;
    if (weight(10, 10) != WEIGHT_BIAS) failures++;

    // Check the rotation and its modulus
    if (rotated_priority(3, 5) != 62) failures++;
    if (rotated_priority(5, 5) != 0) failures++;
    if (next_offset(63, 1'b0) != 0) failures++;
    if (next_offset(31, 1'b1) != 0) failures++;
    if (next_offset(40, 1'b1) != 9) failures++;
    if (next_age(255) != 255) failures++;

    // Check that the clamp holds the switched reset and never starts it
    if (!next_switched_reset(1'b1, 1'b0, 1'b1) || next_switched_reset(1'b1, 1'b0, 1'b0)) failures++;
    if (next_switched_reset(1'b0, 1'b0, 1'b1) || !next_switched_reset(1'b0, 1'b1, 1'b0)) failures++;

    // Check the edge of the register map
    if (unlisted(12'h01F) || unlisted(12'h000)) failures++;
    if (!unlisted(12'h020) || !unlisted(12'h800) || !unlisted(12'hFFC)) failures++;

    // Young unicast beats a young broadcast that has the better rotation
    /* verilator unroll_disable */
    for (int lane = 0; lane < 64; lane++) begin
      residue[lane] = '0;
      age[lane] = 0;
      count[lane] = 0;
    end
    residue[7] = '1;
    count[7] = 64;
    residue[9] = mask_t'(1) << 20;
    count[9] = 1;
    schedule(residue, age, count, 8'hFF, 1'b1, 7, grant, select);
    if (select[20] !== 7'h49) failures++;
    if (grant[7] !== ~(mask_t'(1) << 20)) failures++;
    if (grant[9] !== mask_t'(1) << 20) failures++;

    // Equal weights go to the lowest rotated priority, across the wrap
    residue[7] = mask_t'(1) << 3;
    count[7] = 1;
    residue[9] = mask_t'(1) << 3;
    count[9] = 1;
    schedule(residue, age, count, 8'hFF, 1'b1, 8, grant, select);
    if (select[3] !== 7'h49) failures++;
    schedule(residue, age, count, 8'hFF, 1'b1, 7, grant, select);
    if (select[3] !== 7'h47) failures++;

    // A clamped tile does not request, and a disabled slot grants nothing
    residue[40] = mask_t'(1) << 3;
    count[40] = 1;
    age[40] = 200;
    schedule(residue, age, count, 8'h0F, 1'b1, 7, grant, select);
    if (select[3] !== 7'h47) failures++;
    schedule(residue, age, count, 8'hFF, 1'b1, 7, grant, select);
    if (select[3] !== 7'h68) failures++;
    schedule(residue, age, count, 8'hFF, 1'b0, 7, grant, select);
    if (select[3] !== 7'h00 || grant[40] !== '0) failures++;

    // Dropped outputs lose their selects and keep their grants
    residue[10] = mask_t'(1) << 20;
    count[10] = 1;
    schedule(residue, age, count, 8'hFF, 1'b1, 7, grant, select);
    drop_selects(select, (mask_t'(1) << 3) | (mask_t'(1) << 63));
    if (select[3] !== 7'h00 || grant[40] !== mask_t'(1) << 3) failures++;
    if (select[20] !== 7'h4A || grant[10] !== mask_t'(1) << 20) failures++;

    return failures;
  endfunction

endpackage
