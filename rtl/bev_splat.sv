// Bird's-eye-view splat unit: scatters weighted camera features into a 32x32 tile.
module bev_splat #(
  parameter int LANES = 8
) (
  // CONTRIBUTIONS
  input  logic                  up_valid,
  output logic                  up_ready,
  input  logic [31:0]           up_feature,
  input  logic [8*LANES-1:0]    up_weight,
  input  logic [10*LANES-1:0]   up_index,
  input  logic [LANES-1:0]      up_mask,
  input  logic [2:0]            up_camera,
  input  logic                  up_last,

  // DRAIN
  output logic                  dr_valid,
  input  logic                  dr_ready,
  output logic [255:0]          dr_data,
  output logic                  dr_last,

  // AXI4-LITE
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic [2:0]            axi_awprot,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  input  logic [2:0]            axi_arprot,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output logic                  irq,

  // CLOCKS, RESETS AND TEST
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                  reset_n;
  logic                  axi_reset_n;

  logic                  input_blocked;
  logic                  beat_taken;
  logic                  last_taken;
  logic                  inject_request;
  logic                  inject_pending;
  logic                  in_valid;
  logic                  in_pop;
  logic [31:0]           in_feature;
  logic [8*LANES-1:0]    in_weight;
  logic [10*LANES-1:0]   in_index;
  logic [LANES-1:0]      in_mask;
  logic [2:0]            in_camera;
  logic                  in_last;
  logic                  in_inject;

  logic                  beat_ready;
  logic                  beat_leave;
  logic [48*LANES-1:0]   beat_products;
  logic [10*LANES-1:0]   beat_index;
  logic [LANES-1:0]      beat_mask;
  logic [LANES-1:0]      beat_flip;
  logic [2:0]            beat_camera;
  logic                  beat_last;

  logic                  last_left;
  logic                  queues_idle;
  logic [7:0]            x1_valid;
  logic [55:0]           x1_row;
  logic [383:0]          x1_products;

  logic                  banks_idle;
  logic                  drain_start;
  logic [3:0]            shift;
  logic                  drain_busy;
  logic                  drain_done;
  logic [63:0]           drain_sum;
  logic                  clearing;

  logic                  mismatch;
  logic [63:0]           check_total;
  logic [63:0]           drain_total;
  logic [511:0]          camera_sums;
  logic [2:0]            core_status;
  logic [31:0]           pass_count;
  logic                  pass_done_event;
  logic                  mismatch_event;

  // RESET SYNCHRONIZERS
  bev_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(reset_n)
  );

  bev_reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .reset_out_n(axi_reset_n)
  );

  // INPUT BUFFER
  bev_input #(
    .LANES(LANES)
  ) u_input (
    .clk           (clk),
    .reset_n       (reset_n),
    .up_valid      (up_valid),
    .up_ready      (up_ready),
    .up_feature    (up_feature),
    .up_weight     (up_weight),
    .up_index      (up_index),
    .up_mask       (up_mask),
    .up_camera     (up_camera),
    .up_last       (up_last),
    .blocked       (input_blocked),
    .beat_taken    (beat_taken),
    .last_taken    (last_taken),
    .inject_request(inject_request),
    .inject_pending(inject_pending),
    .beat_valid    (in_valid),
    .beat_pop      (in_pop),
    .beat_feature  (in_feature),
    .beat_weight   (in_weight),
    .beat_index    (in_index),
    .beat_mask     (in_mask),
    .beat_camera   (in_camera),
    .beat_last     (in_last),
    .beat_inject   (in_inject)
  );

  // LANE MULTIPLIERS
  bev_multiply #(
    .LANES(LANES)
  ) u_multiply (
    .clk         (clk),
    .reset_n     (reset_n),
    .in_valid    (in_valid),
    .in_pop      (in_pop),
    .in_feature  (in_feature),
    .in_weight   (in_weight),
    .in_index    (in_index),
    .in_mask     (in_mask),
    .in_camera   (in_camera),
    .in_last     (in_last),
    .in_inject   (in_inject),
    .out_ready   (beat_ready),
    .out_leave   (beat_leave),
    .out_products(beat_products),
    .out_index   (beat_index),
    .out_mask    (beat_mask),
    .out_flip    (beat_flip),
    .out_camera  (beat_camera),
    .out_last    (beat_last)
  );

  // CAMERA CHECKSUM
  bev_checksum #(
    .LANES(LANES)
  ) u_checksum (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_leave   (beat_leave),
    .beat_products(beat_products),
    .beat_mask    (beat_mask),
    .beat_camera  (beat_camera),
    .drain_done   (drain_done),
    .drain_sum    (drain_sum),
    .mismatch     (mismatch),
    .check_total  (check_total),
    .drain_total  (drain_total),
    .camera_sums  (camera_sums)
  );

  // SCATTER AND QUEUES
  bev_scatter #(
    .LANES(LANES)
  ) u_scatter (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .beat_write   (beat_leave),
    .beat_products(beat_products),
    .beat_index   (beat_index),
    .beat_mask    (beat_mask),
    .beat_flip    (beat_flip),
    .beat_last    (beat_last),
    .beat_ready   (beat_ready),
    .last_left    (last_left),
    .queues_idle  (queues_idle),
    .x1_valid     (x1_valid),
    .x1_row       (x1_row),
    .x1_products  (x1_products)
  );

  // BANKS AND DRAIN
  bev_tile u_tile (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .x1_valid   (x1_valid),
    .x1_row     (x1_row),
    .x1_products(x1_products),
    .banks_idle (banks_idle),
    .drain_start(drain_start),
    .drain_shift(shift),
    .drain_busy (drain_busy),
    .drain_done (drain_done),
    .drain_sum  (drain_sum),
    .clearing   (clearing),
    .dr_valid   (dr_valid),
    .dr_ready   (dr_ready),
    .dr_data    (dr_data),
    .dr_last    (dr_last)
  );

  // PASS CONTROL
  bev_pass_control u_pass_control (
    .clk            (clk),
    .reset_n        (reset_n),
    .beat_taken     (beat_taken),
    .last_taken     (last_taken),
    .input_blocked  (input_blocked),
    .last_left      (last_left),
    .queues_idle    (queues_idle),
    .banks_idle     (banks_idle),
    .clearing       (clearing),
    .drain_start    (drain_start),
    .drain_busy     (drain_busy),
    .drain_done     (drain_done),
    .mismatch       (mismatch),
    .status         (core_status),
    .pass_count     (pass_count),
    .pass_done_event(pass_done_event),
    .mismatch_event (mismatch_event)
  );

  // REGISTERS
  bev_csr #(
    .LANES(LANES)
  ) u_csr (
    .axi_clk        (axi_clk),
    .axi_reset_n    (axi_reset_n),
    .scan_en        (scan_en),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .irq            (irq),
    .core_status    (core_status),
    .inject_pending (inject_pending),
    .pass_count     (pass_count),
    .check_total    (check_total),
    .drain_total    (drain_total),
    .camera_sums    (camera_sums),
    .pass_done_event(pass_done_event),
    .mismatch_event (mismatch_event),
    .shift          (shift),
    .inject_request (inject_request)
  );

  // SCAN
  // The chains are stitched after placement, which drives these outputs.
  assign scan_out = '0;

endmodule
