// Release 1.4's splat unit bound beside the design, checked at every output on every core clock cycle.
`timescale 1ns/1ps

module bev_splat_lockstep_check #(
  parameter int LANES = 8
) (
  // CONTRIBUTIONS
  input  logic                  up_valid,
  input  logic                  up_ready,
  input  logic [31:0]           up_feature,
  input  logic [8*LANES-1:0]    up_weight,
  input  logic [10*LANES-1:0]   up_index,
  input  logic [LANES-1:0]      up_mask,
  input  logic [2:0]            up_camera,
  input  logic                  up_last,

  // DRAIN
  input  logic                  dr_valid,
  input  logic                  dr_ready,
  input  logic [255:0]          dr_data,
  input  logic                  dr_last,

  // AXI4-LITE
  input  logic                  axi_awvalid,
  input  logic                  axi_awready,
  input  logic [11:0]           axi_awaddr,
  input  logic [2:0]            axi_awprot,
  input  logic                  axi_wvalid,
  input  logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  input  logic                  axi_bvalid,
  input  logic                  axi_bready,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  input  logic                  axi_arready,
  input  logic [11:0]           axi_araddr,
  input  logic [2:0]            axi_arprot,
  input  logic                  axi_rvalid,
  input  logic                  axi_rready,
  input  logic [31:0]           axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  irq,

  // CLOCKS, RESETS AND TEST
  input  logic                  clk,
  input  logic                  axi_clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  input  logic [7:0]            scan_out
);

  // OUTPUTS OF THE REFERENCE COPY
  logic                  ref_up_ready;
  logic                  ref_dr_valid;
  logic [255:0]          ref_dr_data;
  logic                  ref_dr_last;
  logic                  ref_axi_awready;
  logic                  ref_axi_wready;
  logic                  ref_axi_bvalid;
  logic [1:0]            ref_axi_bresp;
  logic                  ref_axi_arready;
  logic                  ref_axi_rvalid;
  logic [31:0]           ref_axi_rdata;
  logic [1:0]            ref_axi_rresp;
  logic                  ref_irq;
  logic [7:0]            ref_scan_out;

  // REFERENCE COPY
  ref_bev_splat #(
    .LANES(LANES)
  ) u_ref (
    .up_valid   (up_valid),
    .up_ready   (ref_up_ready),
    .up_feature (up_feature),
    .up_weight  (up_weight),
    .up_index   (up_index),
    .up_mask    (up_mask),
    .up_camera  (up_camera),
    .up_last    (up_last),
    .dr_valid   (ref_dr_valid),
    .dr_ready   (dr_ready),
    .dr_data    (ref_dr_data),
    .dr_last    (ref_dr_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(ref_axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awprot (axi_awprot),
    .axi_wvalid (axi_wvalid),
    .axi_wready (ref_axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (ref_axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (ref_axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(ref_axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arprot (axi_arprot),
    .axi_rvalid (ref_axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (ref_axi_rdata),
    .axi_rresp  (ref_axi_rresp),
    .irq        (ref_irq),
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (ref_scan_out)
  );

  // COMPARE
  string   test_name = "random";
  longint  cycles = 0;
  longint  compares = 0;
  bit      mismatch = 1'b0;
  bit      rise_seen = 1'b0;
  realtime rise_time = 0.0;

  initial void'($value$plusargs("test=%s", test_name));

  function automatic void check(string port, logic [255:0] ref_value, logic [255:0] design_value, int width);
    compares++;
    if (ref_value !== design_value) begin
      mismatch = 1'b1;
      $fatal(1, "LOCKSTEP FAIL test=%s port=%s ref=%0d'h%0h design=%0d'h%0h time=%0.3f ns cycle=%0d",
             test_name, port, width, ref_value, width, design_value, $realtime, cycles);
    end
  endfunction

  // Sample a quarter period after the falling edge of clk, as the bench does,
  // because the bench drives its inputs at the falling edge. The quarter period
  // is measured, since +period_ns can change it.
  always @(posedge clk) begin
    rise_time = $realtime;
    rise_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (rise_seen) begin
      #(($realtime - rise_time) / 2.0);
      check("up_ready",    ref_up_ready,    up_ready,    $bits(up_ready));
      check("dr_valid",    ref_dr_valid,    dr_valid,    $bits(dr_valid));
      check("dr_data",     ref_dr_data,     dr_data,     $bits(dr_data));
      check("dr_last",     ref_dr_last,     dr_last,     $bits(dr_last));
      check("axi_awready", ref_axi_awready, axi_awready, $bits(axi_awready));
      check("axi_wready",  ref_axi_wready,  axi_wready,  $bits(axi_wready));
      check("axi_bvalid",  ref_axi_bvalid,  axi_bvalid,  $bits(axi_bvalid));
      check("axi_bresp",   ref_axi_bresp,   axi_bresp,   $bits(axi_bresp));
      check("axi_arready", ref_axi_arready, axi_arready, $bits(axi_arready));
      check("axi_rvalid",  ref_axi_rvalid,  axi_rvalid,  $bits(axi_rvalid));
      check("axi_rdata",   ref_axi_rdata,   axi_rdata,   $bits(axi_rdata));
      check("axi_rresp",   ref_axi_rresp,   axi_rresp,   $bits(axi_rresp));
      check("irq",         ref_irq,         irq,         $bits(irq));
      check("scan_out",    ref_scan_out,    scan_out,    $bits(scan_out));
      cycles++;
    end
  end

  // SUMMARY
  // A run that compared nothing is an error, so it cannot pass for a compared one.
  final begin
    if (mismatch)
      $display("LOCKSTEP FAIL test=%s: stopped at the first mismatch after %0d cycles", test_name, cycles);
    else if (cycles == 0)
      $error("LOCKSTEP FAIL test=%s: no cycle compared", test_name);
    else
      $display("LOCKSTEP PASS test=%s cycles=%0d compares=%0d", test_name, cycles, compares);
  end

endmodule

// The bind passes no LANES, because the mutant check of sign-off binds into a flat copy of the
// top that has no parameters. The checker's default must therefore stay the top's.
bind bev_splat bev_splat_lockstep_check u_lockstep_check (.*);
