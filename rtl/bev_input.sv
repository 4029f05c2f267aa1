// Two-beat skid buffer on the contribution input, with the pending error injection.
module bev_input #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // CONTRIBUTION PINS
  input  logic                  up_valid,
  output logic                  up_ready,
  input  logic [31:0]           up_feature,
  input  logic [8*LANES-1:0]    up_weight,
  input  logic [10*LANES-1:0]   up_index,
  input  logic [LANES-1:0]      up_mask,
  input  logic [2:0]            up_camera,
  input  logic                  up_last,

  // PASS CONTROL
  input  logic                  blocked,        // pass closed or tile not cleared
  output logic                  beat_taken,
  output logic                  last_taken,

  // ERROR INJECTION
  input  logic                  inject_request, // AXI pulse, seen at two core edges
  output logic                  inject_pending,

  // BEAT TO THE MULTIPLIERS
  output logic                  beat_valid,
  input  logic                  beat_pop,
  output logic [31:0]           beat_feature,
  output logic [8*LANES-1:0]    beat_weight,
  output logic [10*LANES-1:0]   beat_index,
  output logic [LANES-1:0]      beat_mask,
  output logic [2:0]            beat_camera,
  output logic                  beat_last,
  output logic                  beat_inject
);

  localparam int WIDTH = 32 + 8*LANES + 10*LANES + LANES + 3 + 1 + 1;

  logic             ready_q;
  logic             take;
  logic             pop;
  logic             lanes_active;
  logic [WIDTH-1:0] pin_beat;
  logic             out_valid_q;
  logic [WIDTH-1:0] out_beat_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_beat_q;
  logic             out_free;
  logic             skid_valid_next;
  logic             request_seen_q;
  logic             request_new;
  logic             inject_apply;

  // HANDSHAKE
  assign up_ready = ready_q & reset_n;
  assign take = up_valid & up_ready;
  assign pop = out_valid_q & beat_pop;
  assign out_free = ~out_valid_q | pop;
  assign beat_taken = take;
  assign last_taken = take & up_last;

  assign lanes_active = |up_mask;
  assign pin_beat = {inject_pending & lanes_active, up_last, up_camera, up_mask, up_index, up_weight, up_feature};

  // SKID AND OUTPUT REGISTERS
  assign skid_valid_next = skid_valid_q ? ~out_free : take & ~out_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      out_valid_q <= skid_valid_q | take | ~out_free;
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_beat_q <= skid_valid_q ? skid_beat_q : pin_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid_q) begin
      skid_beat_q <= pin_beat;
    end
  end

  // The ready register sees this cycle's take, so it falls at the edge that
  // takes the last beat of a pass or fills the skid register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~blocked & ~last_taken & ~skid_valid_next;
    end
  end

  assign beat_valid = out_valid_q;
  assign {beat_inject, beat_last, beat_camera, beat_mask, beat_index, beat_weight, beat_feature} = out_beat_q;

  // INJECTION REQUEST
  assign request_new = inject_request & ~request_seen_q;
  assign inject_apply = take & lanes_active & inject_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_seen_q <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      request_seen_q <= inject_request;
      inject_pending <= (inject_pending | request_new) & ~inject_apply;
    end
  end

endmodule
