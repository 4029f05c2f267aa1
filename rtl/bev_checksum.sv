// Per-camera sums of accepted products and their compare with the drained tile.
module bev_checksum #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // BEAT LEAVING M2
  input  logic                  beat_leave,
  input  logic [48*LANES-1:0]   beat_products,
  input  logic [LANES-1:0]      beat_mask,
  input  logic [2:0]            beat_camera,

  // COMPARE
  input  logic                  drain_done,
  input  logic [63:0]           drain_sum,
  output logic                  mismatch,       // valid with drain_done

  // SNAPSHOTS FOR THE REGISTERS
  output logic [63:0]           check_total,
  output logic [63:0]           drain_total,
  output logic [511:0]          camera_sums
);

  logic [63:0]  beat_sum;
  logic         c1_valid_q;
  logic [2:0]   c1_camera_q;
  logic [63:0]  c1_sum_q;
  logic [63:0]  running_total_q;
  logic [511:0] running_camera;
  logic [7:0]   camera_enable;
  logic [7:0]   camera_clock;
  logic         snapshot_enable;
  logic         snapshot_clock;

  // C1 BEAT SUM
  always_comb begin
    beat_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        if (beat_mask[lane]) begin
          beat_sum[16*k +: 16] = beat_sum[16*k +: 16] + 16'($signed(beat_products[48*lane + 12*k +: 12]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= beat_leave;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_leave) begin
      c1_camera_q <= beat_camera;
      c1_sum_q <= beat_sum;
    end
  end

  // C2 CAMERA SUMS
  // The check total is kept as its own running sum, which equals the sum over
  // cameras modulo 2^16 and saves an eight-input adder at the compare.
  always_ff @(posedge clk) begin
    if (!reset_n || drain_done) begin
      running_total_q <= '0;
    end else if (c1_valid_q) begin
      for (int k = 0; k < 4; k++) begin
        running_total_q[16*k +: 16] <= running_total_q[16*k +: 16] + c1_sum_q[16*k +: 16];
      end
    end
  end

  for (genvar camera = 0; camera < 8; camera++) begin : g_camera
    assign camera_enable[camera] = (c1_valid_q & (c1_camera_q == 3'(camera))) | drain_done | ~reset_n;

    bev_clock_gate u_gate (
      .clk        (clk),
      .enable     (camera_enable[camera]),
      .test_enable(scan_en),
      .gated_clk  (camera_clock[camera])
    );

    logic [63:0] sum_q;

    always_ff @(posedge camera_clock[camera]) begin
      if (!reset_n || drain_done) begin
        sum_q <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          sum_q[16*k +: 16] <= sum_q[16*k +: 16] + c1_sum_q[16*k +: 16];
        end
      end
    end

    assign running_camera[64*camera +: 64] = sum_q;
  end

  // COMPARE AND SNAPSHOT
  assign mismatch = running_total_q != drain_sum;
  assign snapshot_enable = drain_done | ~reset_n;

  bev_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (snapshot_enable),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (!reset_n) begin
      check_total <= '0;
      drain_total <= '0;
      camera_sums <= '0;
    end else begin
      check_total <= running_total_q;
      drain_total <= drain_sum;
      camera_sums <= running_camera;
    end
  end

endmodule
