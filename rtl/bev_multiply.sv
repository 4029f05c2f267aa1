// Lane multipliers with the beat's side information carried through M1 and M2.
module bev_multiply #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,

  // BEAT FROM THE INPUT BUFFER
  input  logic                  in_valid,
  output logic                  in_pop,
  input  logic [31:0]           in_feature,
  input  logic [8*LANES-1:0]    in_weight,
  input  logic [10*LANES-1:0]   in_index,
  input  logic [LANES-1:0]      in_mask,
  input  logic [2:0]            in_camera,
  input  logic                  in_last,
  input  logic                  in_inject,

  // BEAT TO THE SCATTER AND CHECKSUM
  input  logic                  out_ready,      // registered room in the scatter buffer
  output logic                  out_leave,
  output logic [48*LANES-1:0]   out_products,
  output logic [10*LANES-1:0]   out_index,
  output logic [LANES-1:0]      out_mask,
  output logic [LANES-1:0]      out_flip,
  output logic [2:0]            out_camera,
  output logic                  out_last
);

  logic                  m1_valid_q;
  logic                  m2_valid_q;
  logic                  m1_load;
  logic                  m2_load;
  logic [10*LANES-1:0]   m1_index_q;
  logic [LANES-1:0]      m1_mask_q;
  logic [LANES-1:0]      m1_flip_q;
  logic [2:0]            m1_camera_q;
  logic                  m1_last_q;
  logic [LANES-1:0]      lowest_lane;

  // STAGE CONTROL
  // A stage loads when it is empty or the stage after it moves, so bubbles close up.
  assign out_leave = m2_valid_q & out_ready;
  assign m2_load = out_ready | ~m2_valid_q;
  assign m1_load = m2_load | ~m1_valid_q;
  assign in_pop = m1_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
    end else begin
      if (m1_load) begin
        m1_valid_q <= in_valid;
      end
      if (m2_load) begin
        m2_valid_q <= m1_valid_q;
      end
    end
  end

  // LANE PRODUCTS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bev_lane_multiplier u_multiplier (
      .clk    (clk),
      .m1_load(m1_load),
      .m2_load(m2_load),
      .feature(in_feature),
      .weight (in_weight[8*lane +: 8]),
      .product(out_products[48*lane +: 48])
    );
  end

  // SIDE INFORMATION
  assign lowest_lane = in_mask & (~in_mask + 1'b1);

  always_ff @(posedge clk) begin
    if (m1_load) begin
      m1_index_q <= in_index;
      m1_mask_q <= in_mask;
      m1_flip_q <= in_inject ? lowest_lane : '0;
      m1_camera_q <= in_camera;
      m1_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_load) begin
      out_index <= m1_index_q;
      out_mask <= m1_mask_q;
      out_flip <= m1_flip_q;
      out_camera <= m1_camera_q;
      out_last <= m1_last_q;
    end
  end

endmodule
