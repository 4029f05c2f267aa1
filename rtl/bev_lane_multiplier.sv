// One lane's four INT8 by UQ0.8 products, rounded half to even to signed Q7.4.
module bev_lane_multiplier (
  input  logic        clk,
  input  logic        m1_load,
  input  logic        m2_load,
  input  logic [31:0] feature,   // channel k signed at [8k+7:8k]
  input  logic [7:0]  weight,
  output logic [47:0] product    // channel k signed at [12k+11:12k]
);

  logic [11:0] low_product [4];
  logic [11:0] high_product [4];
  logic [3:0]  round_up;
  logic [11:0] high_q [4];
  logic [7:0]  low_q [4];
  logic [3:0]  round_up_q;
  logic [47:0] rounded;

  // M1 HALF PRODUCTS
  // The weight is split into nibbles, so f*w = low + 16*high and the rounded
  // quotient is high + (low >>> 4) plus a round bit taken from low alone.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      low_product[k] = 12'($signed(feature[8*k +: 8]) * $signed({1'b0, weight[3:0]}));
      high_product[k] = 12'($signed(feature[8*k +: 8]) * $signed({1'b0, weight[7:4]}));
      round_up[k] = low_product[k][3] & (|low_product[k][2:0] | (low_product[k][4] ^ high_product[k][0]));
    end
  end

  always_ff @(posedge clk) begin
    if (m1_load) begin
      for (int k = 0; k < 4; k++) begin
        high_q[k] <= high_product[k];
        low_q[k] <= low_product[k][11:4];
      end
      round_up_q <= round_up;
    end
  end

  // M2 ROUNDED SUM
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[12*k +: 12] = high_q[k] + 12'($signed(low_q[k])) + 12'(round_up_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (m2_load) begin
      product <= rounded;
    end
  end

endmodule
