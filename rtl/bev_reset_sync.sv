// Two-flop reset synchronizer whose assertion and release both follow a clock edge.
module bev_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic stage1_n;
  logic stage2_n;

  // The pin reaches only the first stage's D input, so the internal reset
  // changes at a clock edge in both directions.
  always_ff @(posedge clk) begin
    stage1_n <= reset_in_n;
    stage2_n <= stage1_n;
  end

  assign reset_out_n = stage2_n;

endmodule
