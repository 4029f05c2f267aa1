// AXI4-Lite register block on axi_clk, with the interrupt.
module bev_csr #(
  parameter int LANES = 8
) (
  input  logic          axi_clk,
  input  logic          axi_reset_n,
  input  logic          scan_en,

  // AXI4-LITE
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          irq,

  // CORE VALUES, READ DIRECTLY
  input  logic [2:0]    core_status,      // {clearing, draining, busy}
  input  logic          inject_pending,
  input  logic [31:0]   pass_count,
  input  logic [63:0]   check_total,
  input  logic [63:0]   drain_total,
  input  logic [511:0]  camera_sums,
  input  logic          pass_done_event,
  input  logic          mismatch_event,

  // TO THE CORE
  output logic [3:0]    shift,
  output logic          inject_request    // one axi_clk cycle
);

  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'hBE5A0100 + 32'(LANES);

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [11:0] address_q;
  logic [4:0]  data_q;              // {wdata[8], wdata[3:0]}, the only writable bits
  logic [1:0]  strobe_q;
  logic        address_take;
  logic        data_take;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        hold_enable;
  logic        hold_clock;
  logic        write_fire;
  logic [11:0] write_address;
  logic [4:0]  write_data;
  logic [1:0]  write_strobe;
  logic        shift_write;
  logic        inject_write;
  logic        mismatch_clear;
  logic [1:0]  irq_clear;
  logic        write_mapped;
  logic        write_ctrl;
  logic        write_status;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        config_enable;
  logic        config_clock;
  logic [1:0]  irq_enable_q;
  logic [1:0]  irq_status_q;
  logic        mismatch_q;
  logic        read_take;
  logic [31:0] read_data;
  logic        read_mapped;

  // HANDSHAKE
  assign axi_awready = awready_q & axi_reset_n;
  assign axi_wready = wready_q & axi_reset_n;
  assign axi_arready = arready_q & axi_reset_n;
  assign axi_bvalid = bvalid_q & axi_reset_n;
  assign axi_rvalid = rvalid_q & axi_reset_n;

  assign address_take = axi_awvalid & axi_awready;
  assign data_take = axi_wvalid & axi_wready;
  assign read_take = axi_arvalid & axi_arready;

  // The write takes effect at the edge that takes the later of AW and W.
  assign write_fire = (address_take | address_held_q) & (data_take | data_held_q) & (address_take | data_take);
  assign address_held_next = (address_held_q | address_take) & ~write_fire;
  assign data_held_next = (data_held_q | data_take) & ~write_fire;
  assign bvalid_next = write_fire | (bvalid_q & ~axi_bready);
  assign rvalid_next = read_take | (rvalid_q & ~axi_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q <= 1'b0;
    end else begin
      awready_q <= ~address_held_next & ~bvalid_next;
      wready_q <= ~data_held_next & ~bvalid_next;
      arready_q <= ~rvalid_next;
      bvalid_q <= bvalid_next;
      rvalid_q <= rvalid_next;
      address_held_q <= address_held_next;
      data_held_q <= data_held_next;
    end
  end

  // HELD ADDRESS AND DATA
  assign hold_enable = address_take | data_take | ~axi_reset_n;

  bev_clock_gate u_hold_gate (
    .clk        (axi_clk),
    .enable     (hold_enable),
    .test_enable(scan_en),
    .gated_clk  (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (address_take) begin
      address_q <= axi_awaddr;
    end
    if (data_take) begin
      data_q <= {axi_wdata[8], axi_wdata[3:0]};
      strobe_q <= axi_wstrb[1:0];
    end
  end

  assign write_address = address_held_q ? address_q : axi_awaddr;
  assign write_data = data_held_q ? data_q : {axi_wdata[8], axi_wdata[3:0]};
  assign write_strobe = data_held_q ? strobe_q : axi_wstrb[1:0];

  // WRITE DECODE
  assign write_ctrl = write_fire & (write_address[11:2] == 10'h001);
  assign write_status = write_fire & (write_address[11:2] == 10'h002);
  assign write_irq_status = write_fire & (write_address[11:2] == 10'h003);
  assign write_irq_enable = write_fire & (write_address[11:2] == 10'h004);

  assign shift_write = write_ctrl & write_strobe[0];
  assign inject_write = write_ctrl & write_strobe[1] & write_data[4];
  assign mismatch_clear = write_status & write_strobe[0] & write_data[3];
  assign irq_clear = {2{write_irq_status & write_strobe[0]}} & write_data[1:0];

  always_comb begin
    write_mapped = 1'b0;
    if (write_address[11:2] <= 10'h009) begin
      write_mapped = 1'b1;
    end
    if (write_address[11:6] == 6'h01) begin
      write_mapped = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_bresp <= OKAY;
    end else if (write_fire) begin
      axi_bresp <= write_mapped ? OKAY : SLVERR;
    end
  end

  // CONFIGURATION REGISTERS
  assign config_enable = write_ctrl | write_irq_enable | ~axi_reset_n;

  bev_clock_gate u_config_gate (
    .clk        (axi_clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clk  (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!axi_reset_n) begin
      shift <= '0;
      irq_enable_q <= '0;
    end else begin
      if (shift_write) begin
        shift <= write_data[3:0];
      end
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable_q <= write_data[1:0];
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      inject_request <= 1'b0;
    end else begin
      inject_request <= inject_write;
    end
  end

  // EVENT REGISTERS
  // A write of one and a new event at the same edge leave the bit set.
  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      mismatch_q <= 1'b0;
      irq_status_q <= '0;
      irq <= 1'b0;
    end else begin
      mismatch_q <= (mismatch_q & ~mismatch_clear) | mismatch_event;
      irq_status_q <= (irq_status_q & ~irq_clear) | {pass_done_event, mismatch_event};
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    case (axi_araddr[11:2])
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = {23'b0, inject_pending, 4'b0, shift};
      10'h002: read_data = {28'b0, mismatch_q, core_status};
      10'h003: read_data = {30'b0, irq_status_q};
      10'h004: read_data = {30'b0, irq_enable_q};
      10'h005: read_data = pass_count;
      10'h006: read_data = check_total[31:0];
      10'h007: read_data = check_total[63:32];
      10'h008: read_data = drain_total[31:0];
      10'h009: read_data = drain_total[63:32];
      default: begin
        if (axi_araddr[11:6] == 6'h01) begin
          read_data = camera_sums[32*axi_araddr[5:2] +: 32];
        end else begin
          read_mapped = 1'b0;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      axi_rdata <= '0;
      axi_rresp <= OKAY;
    end else if (read_take) begin
      axi_rdata <= read_data;
      axi_rresp <= read_mapped ? OKAY : SLVERR;
    end
  end


endmodule
