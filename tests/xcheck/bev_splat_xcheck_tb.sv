// Four-state check that no control output of bev_splat is unknown once reset has acted.
`timescale 1ns/1ps
module bev_splat_xcheck_tb;

  localparam int LANES = 8;
  localparam real CORE_PERIOD = 0.94118;

  logic                  clk = 1'b0;
  logic                  axi_clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  axi_rst_n = 1'b0;

  logic                  up_valid = 1'b0;
  logic                  up_ready;
  logic [31:0]           up_feature = 'x;
  logic [8*LANES-1:0]    up_weight = 'x;
  logic [10*LANES-1:0]   up_index = 'x;
  logic [LANES-1:0]      up_mask = 'x;
  logic [2:0]            up_camera = 'x;
  logic                  up_last = 'x;

  logic                  dr_valid;
  logic                  dr_ready = 1'b1;
  logic [255:0]          dr_data;
  logic                  dr_last;

  logic                  axi_awvalid = 1'b0;
  logic                  axi_awready;
  logic [11:0]           axi_awaddr = 'x;
  logic [2:0]            axi_awprot = 'x;
  logic                  axi_wvalid = 1'b0;
  logic                  axi_wready;
  logic [31:0]           axi_wdata = 'x;
  logic [3:0]            axi_wstrb = 'x;
  logic                  axi_bvalid;
  logic                  axi_bready = 1'b1;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid = 1'b0;
  logic                  axi_arready;
  logic [11:0]           axi_araddr = 'x;
  logic [2:0]            axi_arprot = 'x;
  logic                  axi_rvalid;
  logic                  axi_rready = 1'b1;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  irq;

  logic                  scan_en = 1'b0;
  logic [7:0]            scan_in = 'x;
  logic [7:0]            scan_out;

  bev_splat dut (.*);

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;

  always @(posedge clk) axi_clk <= ~axi_clk;

  // CONTROL OUTPUTS
  logic [8:0] control;
  assign control = {up_ready, dr_valid, dr_last, axi_awready, axi_wready, axi_bvalid,
                    axi_arready, axi_rvalid, irq};

  int errors = 0;
  int checked = 0;
  bit judging = 1'b0;

  always @(negedge clk) begin
    if (judging) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 10)
          $display("XCHECK unknown control output at %0t: %b", $time, control);
      end
    end
  end

  initial begin
    // Resets low for twice their minimum length, with data inputs unknown
    repeat (16) @(posedge clk);
    judging = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    judging = 1'b0;
    if (checked == 0)
      $error("XCHECK FAIL: nothing was sampled");
    else if (errors != 0)
      $error("XCHECK FAIL: %0d of %0d samples had an unknown control output", errors, checked);
    else
      $display("XCHECK PASS: %0d samples, every control output known", checked);
    $finish;
  end

endmodule
