// Transactions of the splat unit at its ports, printed in the order they complete.
`timescale 1ns/1ps

module bev_splat_txn_monitor #(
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

  longint cycle = 0;
  longint beats = 0;
  longint drains = 0;
  longint responses = 0;
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strobes = '0;
  logic [11:0] read_address = '0;
  bit core_reset_seen = 1'b0;
  bit axi_reset_seen = 1'b0;

  // CORE DOMAIN
  // Handshakes are sampled at the edge that completes them, before the
  // design's registers move.
  always @(posedge clk) begin
    if (!rst_n && !core_reset_seen)
      $display("TXN reset core %0d", cycle);
    core_reset_seen = !rst_n;
    if (up_valid && up_ready) begin
      $display("TXN beat %0d %08h %0h %0h %0h %0h %0d", cycle, up_feature, up_weight, up_index, up_mask, up_camera,
               up_last);
      beats++;
    end
    if (dr_valid && dr_ready) begin
      $display("TXN drain %0d %064h %0d", cycle, dr_data, dr_last);
      drains++;
    end
    cycle++;
  end

  // AXI DOMAIN
  // One read and one write are outstanding at most, so each response is paired
  // with the last address taken on its channel.
  always @(posedge axi_clk) begin
    if (!axi_rst_n && !axi_reset_seen)
      $display("TXN reset axi %0d", cycle);
    axi_reset_seen = !axi_rst_n;
    if (axi_rvalid && axi_rready) begin
      $display("TXN read %0d %03h %08h %0d", cycle, read_address, axi_rdata, axi_rresp);
      responses++;
    end
    if (axi_bvalid && axi_bready) begin
      $display("TXN write %0d %03h %08h %0h %0d", cycle, write_address, write_data, write_strobes, axi_bresp);
      responses++;
    end
    if (axi_arvalid && axi_arready)
      read_address = axi_araddr;
    if (axi_awvalid && axi_awready)
      write_address = axi_awaddr;
    if (axi_wvalid && axi_wready) begin
      write_data = axi_wdata;
      write_strobes = axi_wstrb;
    end
  end

  final
    $display("TXN end beats=%0d drains=%0d responses=%0d cycles=%0d", beats, drains, responses, cycle);

endmodule

bind bev_splat bev_splat_txn_monitor u_txn_monitor (.*);
