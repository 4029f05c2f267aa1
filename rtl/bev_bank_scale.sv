// Shifts one 16-bit accumulator right, rounds half to even and saturates it to INT8.
module bev_bank_scale (
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  output logic [7:0]  result
);

  logic [15:0] shifted;
  logic [15:0] dropped_mask;
  logic [15:0] sticky_mask;
  logic [15:0] guard_mask;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        over_positive;
  logic        over_negative;

  // SHIFT
  assign shifted = 16'(signed'(value) >>> shift);

  // ROUND HALF TO EVEN
  assign dropped_mask = ~(16'hffff << shift);
  assign sticky_mask = dropped_mask >> 1;
  assign guard_mask = dropped_mask ^ sticky_mask;
  assign guard = |(value & guard_mask);
  assign sticky = |(value & sticky_mask);
  assign round_up = guard & (sticky | shifted[0]);

  // SATURATE
  // Decided on the shifted value, so the increment works on the low byte
  // alone. A value of -129 that rounds up gives -128 either way.
  assign over_positive = ~shifted[15] & ((|shifted[14:7]) | ((&shifted[6:0]) & round_up));
  assign over_negative = shifted[15] & ~(&shifted[14:7]);

  always_comb begin
    if (over_positive)
      result = 8'h7f;
    else if (over_negative)
      result = 8'h80;
    else
      result = shifted[7:0] + 8'(round_up);
  end

endmodule
