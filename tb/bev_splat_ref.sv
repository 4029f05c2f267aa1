`timescale 1ns/1ps

package bev_splat_ref;

  localparam int LANES = 8;
  localparam int CELLS = 1024;
  localparam int ROWS = 128;

  // BEAT LAYOUT
  // A beat is kept as one word in the layout of the generated vector file, packed from bit 0:
  // {zero padding, last, camera[2:0], mask, index, weight, feature[31:0]}
  localparam int BEAT_BITS = 192;
  localparam int WEIGHT_LSB = 32;
  localparam int INDEX_LSB = WEIGHT_LSB + 8*LANES;
  localparam int MASK_LSB = INDEX_LSB + 10*LANES;
  localparam int CAMERA_LSB = MASK_LSB + LANES;
  localparam int LAST_BIT = CAMERA_LSB + 3;
  localparam int BEAT_USED = LAST_BIT + 1;

  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef logic [8*LANES-1:0] weight_t;
  typedef logic [10*LANES-1:0] index_t;
  typedef logic [LANES-1:0] mask_t;

  function automatic logic [7:0] beat_feature(beat_t beat, int channel);
    /* verilator no_inline_task */
    return beat[8*channel +: 8];
  endfunction

  function automatic logic [7:0] beat_weight(beat_t beat, int lane);
    /* verilator no_inline_task */
    return beat[WEIGHT_LSB + 8*lane +: 8];
  endfunction

  function automatic logic [9:0] beat_index(beat_t beat, int lane);
    /* verilator no_inline_task */
    return beat[INDEX_LSB + 10*lane +: 10];
  endfunction

  function automatic mask_t beat_mask(beat_t beat);
    /* verilator no_inline_task */
    return beat[MASK_LSB +: LANES];
  endfunction

  function automatic logic [2:0] beat_camera(beat_t beat);
    /* verilator no_inline_task */
    return beat[CAMERA_LSB +: 3];
  endfunction

  function automatic logic beat_last(beat_t beat);
    /* verilator no_inline_task */
    return beat[LAST_BIT];
  endfunction

  function automatic beat_t make_beat(logic [31:0] feature, weight_t weight, index_t index,
                                      mask_t mask, logic [2:0] camera, logic last);
    /* verilator no_inline_task */
    beat_t beat;
    beat = '0;
    beat[BEAT_USED-1:0] = {last, camera, mask, index, weight, feature};
    return beat;
  endfunction

  // ARITHMETIC
  // Arithmetic shift right by s with rounding to nearest, ties to even.
  function automatic int round_shift(int value, int s);
    /* verilator no_inline_task */
    int quotient;
    int remainder;
    int half;
    if (s == 0)
      return value;
    quotient = value >>> s;
    remainder = value - (quotient <<< s);
    half = 1 << (s - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  // Signed Q7.4 product of an INT8 feature and a UQ0.8 weight.
  function automatic logic [15:0] product(logic [7:0] feature, logic [7:0] weight);
    /* verilator no_inline_task */
    int full;
    int rounded;
    full = $signed(feature) * int'(weight);
    rounded = round_shift(full, 4);
    return rounded[15:0];
  endfunction

  function automatic logic [7:0] drain_byte(logic [15:0] accumulator, int s);
    /* verilator no_inline_task */
    int value;
    value = round_shift(int'($signed(accumulator)), s);
    if (value > 127)
      value = 127;
    if (value < -128)
      value = -128;
    return value[7:0];
  endfunction

  // Four 16-bit channels in one word, channel 0 lowest.
  function automatic logic [63:0] add_channels(logic [63:0] a, logic [63:0] b);
    /* verilator no_inline_task */
    logic [63:0] sum;
    for (int k = 0; k < 4; k++)
      sum[16*k +: 16] = a[16*k +: 16] + b[16*k +: 16];
    return sum;
  endfunction

  function automatic logic [63:0] lane_products(beat_t beat, int lane);
    /* verilator no_inline_task */
    logic [63:0] products;
    for (int k = 0; k < 4; k++)
      products[16*k +: 16] = product(beat_feature(beat, k), beat_weight(beat, lane));
    return products;
  endfunction

  function automatic logic [31:0] drain_word(logic [63:0] accumulators, int s);
    /* verilator no_inline_task */
    logic [31:0] word;
    for (int k = 0; k < 4; k++)
      word[8*k +: 8] = drain_byte(accumulators[16*k +: 16], s);
    return word;
  endfunction

  // Beat that puts one product per masked lane into the given cells (weight 16 gives p = f).
  function automatic beat_t exact_beat(input logic [31:0] feature, input index_t index, input mask_t mask,
                                       input logic [2:0] camera, input logic last, input weight_t weight = {LANES{8'd16}});
    /* verilator no_inline_task */
    return make_beat(feature, weight, index, mask, camera, last);
  endfunction

  function automatic index_t same_index(input logic [9:0] tile_cell);
    /* verilator no_inline_task */
    return {LANES{tile_cell}};
  endfunction

  // STIMULUS
  // The bench keeps its own generator, so a seed gives the same traffic
  // whatever a simulator does with $urandom.
  class bev_stimulus;

    logic [63:0] state;

    function new();
      state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function void reseed(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      if (state == 0)
        state = 64'h1;
    endfunction

    function logic [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32] ^ state[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] feature();
      case (range(0, 9))
        0: return 8'h80;
        1: return 8'h7F;
        2: return 8'hFF;
        3: return 8'h01;
        default: return next32();
      endcase
    endfunction

    function logic [7:0] weight();
      case (range(0, 11))
        0: return 8'd0;
        1: return 8'd255;
        2: return 8'd16;
        3: return 8'd8;                    // odd features give product ties
        4: return 8'd24;
        5: return 8'd128;
        default: return next32();
      endcase
    endfunction

    function logic [31:0] small_feature(int limit);
      logic [31:0] value;
      int magnitude;
      for (int k = 0; k < 4; k++) begin
        magnitude = range(1, limit);
        if (chance(50))
          magnitude = -magnitude;
        value[8*k +: 8] = magnitude[7:0];
      end
      return value;
    endfunction

    // index modes: 0 uniform, 1 a few rows, 2 one cell, 3 one bank, 4 one row
    function beat_t beat(int index_mode, int mask_mode, logic last, logic [9:0] base);
      logic [31:0] features;
      weight_t weights;
      index_t index;
      mask_t mask;
      logic [9:0] tile_cell;
      for (int k = 0; k < 4; k++)
        features[8*k +: 8] = feature();
      for (int l = 0; l < LANES; l++) begin
        weights[8*l +: 8] = weight();
        case (index_mode)
          0: tile_cell = next32();
          1: tile_cell = {base[9:3] + 7'(range(0, 2) * 37), 3'(next32())};
          2: tile_cell = base;
          3: tile_cell = {7'(next32() % 3) + base[9:3], base[2:0]};
          default: tile_cell = {base[9:3], 3'(next32())};
        endcase
        index[10*l +: 10] = tile_cell;
      end
      case (mask_mode)
        0: mask = '1;
        1: mask = next32();
        2: mask = next32() & next32();
        default: mask = '0;
      endcase
      return make_beat(features, weights, index, mask, next32(), last);
    endfunction

    // every product equals its small feature
    function beat_t small_beat(int index_mode, int mask_mode, logic last, logic [9:0] base, int limit);
      beat_t value;
      value = beat(index_mode, mask_mode, last, base);
      value[31:0] = small_feature(limit);
      value[WEIGHT_LSB +: 8*LANES] = {LANES{8'd16}};
      return value;
    endfunction

    // Smallest shift that keeps every planned accumulator inside INT8 after rounding.
    function int plan_shift(beat_t beats [$]);
      logic [63:0] plan [CELLS];
      int high;
      int low;
      int value;
      int s;
      for (int c = 0; c < CELLS; c++)
        plan[c] = '0;
      foreach (beats[i])
        for (int l = 0; l < LANES; l++)
          if (beat_mask(beats[i])[l])
            plan[beat_index(beats[i], l)] = add_channels(plan[beat_index(beats[i], l)], lane_products(beats[i], l));
      high = 0;
      low = 0;
      for (int c = 0; c < CELLS; c++)
        for (int k = 0; k < 4; k++) begin
          value = int'($signed(plan[c][16*k +: 16]));
          if (value > high)
            high = value;
          if (value < low)
            low = value;
        end
      s = 0;
      while (s < 15 && (round_shift(high, s) > 127 || round_shift(low, s) < -128))
        s++;
      return s;
    endfunction

  endclass

endpackage
