`timescale 1ns/1ps

module bev_splat_tb;

  import bev_splat_ref::*;

  localparam logic [31:0] ID_VALUE = 32'hBE5A0100 + LANES;
  localparam int SETTLE = 16;              // core cycles for a compare to reach every register

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;
  localparam logic [11:0] ADDR_CHECK_LO = 12'h018;
  localparam logic [11:0] ADDR_CHECK_HI = 12'h01C;
  localparam logic [11:0] ADDR_DRAIN_LO = 12'h020;
  localparam logic [11:0] ADDR_DRAIN_HI = 12'h024;
  localparam logic [11:0] ADDR_CAMERA = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // PORTS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic up_valid = 1'b0;
  logic up_ready;
  logic [31:0] up_feature = '0;
  logic [8*LANES-1:0] up_weight = '0;
  logic [10*LANES-1:0] up_index = '0;
  logic [LANES-1:0] up_mask = '0;
  logic [2:0] up_camera = '0;
  logic up_last = 1'b0;

  logic dr_valid;
  logic dr_ready = 1'b0;
  logic [255:0] dr_data;
  logic dr_last;

  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic [2:0] axi_awprot = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [11:0] axi_araddr = '0;
  logic [2:0] axi_arprot = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic irq;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  bev_splat dut (
    .up_valid   (up_valid),
    .up_ready   (up_ready),
    .up_feature (up_feature),
    .up_weight  (up_weight),
    .up_index   (up_index),
    .up_mask    (up_mask),
    .up_camera  (up_camera),
    .up_last    (up_last),
    .dr_valid   (dr_valid),
    .dr_ready   (dr_ready),
    .dr_data    (dr_data),
    .dr_last    (dr_last),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awprot (axi_awprot),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arprot (axi_arprot),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .irq        (irq),
    .clk        (clk),
    .axi_clk    (axi_clk),
    .rst_n      (rst_n),
    .axi_rst_n  (axi_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN CONTROL
  string test_name = "random";
  int seed = 1;
  real period_ns = 0.94118;
  real half_ns = 0.47059;
  real quarter_ns = 0.235295;
  longint watchdog_edges = 200000;
  bit verbose = 1'b0;
  int errors = 0;
  longint edge_count = 0;                  // index of the next clk edge

  // Processes that run beside the tests draw from their own generators, so the order in
  // which a simulator wakes them cannot change the traffic of a seed.
  bev_stimulus stimulus = new();
  bev_stimulus idle_stimulus = new();
  bev_stimulus ready_stimulus = new();
  bev_stimulus background_stimulus = new();
  bev_stimulus write_stimulus = new();
  bev_stimulus read_stimulus = new();

  function automatic logic [31:0] random32();
    return stimulus.next32();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  function automatic logic [7:0] random_weight();
    return stimulus.weight();
  endfunction

  function automatic logic [31:0] small_feature(input int range = 7);
    return stimulus.small_feature(range);
  endfunction

  // lane 0 on the given cell, the other lanes on random cells
  function automatic index_t first_lane_index(input logic [9:0] tile_cell);
    index_t index;
    for (int l = 1; l < LANES; l++)
      index[10*l +: 10] = random32();
    index[9:0] = tile_cell;
    return index;
  endfunction

  function automatic beat_t random_beat(input int index_mode, input int mask_mode, input logic last,
                                        input logic [9:0] base = 0);
    return stimulus.beat(index_mode, mask_mode, last, base);
  endfunction

  function automatic beat_t small_beat(input int index_mode, input int mask_mode, input logic last,
                                       input logic [9:0] base = 0, input int range = 7);
    return stimulus.small_beat(index_mode, mask_mode, last, base, range);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0t (edge %0d): %s", $time, edge_count, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[edge %0d] %s", edge_count, message);
  endfunction


  // CLOCKS
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // MONITOR STATE
  longint axi_edge_count = 0;              // index of the next axi_clk edge
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic axi_sync1 = 1'b0;
  logic axi_sync2 = 1'b0;
  bit core_in_reset = 1'b1;
  bit core_armed = 1'b0;
  bit axi_armed = 1'b0;
  bit axi_in_reset = 1'b1;
  bit rst_pin_was_high = 1'b0;
  bit axi_pin_was_high = 1'b0;
  int core_epoch = 0;
  int axi_epoch = 0;
  longint core_entry_edge = 0;
  longint core_release_edge = 0;
  longint axi_entry_edge = 0;              // core edge index of the first axi edge in reset
  longint axi_release_edge = 0;            // core edge index of the first axi edge out of reset
  int axi_parity = 1;                      // parity of the core edge indices that are axi_clk edges
  int clear_count = 0;
  bit up_ready_now = 1'b0;

  bit mon_up_take = 1'b0;
  bit mon_dr_take = 1'b0;

  typedef enum int {PASS_OPEN, PASS_CLOSED} pass_state_t;
  pass_state_t pass_state = PASS_OPEN;

  // reference tile and sums of the open pass, and the tiles waiting to drain
  logic [63:0] acc [CELLS];
  logic [63:0] cam [8];
  logic [63:0] drain_tile [2*CELLS];
  int drain_shift [2];
  int drain_candidates [2];
  int drain_candidate_cell [6];
  logic [15:0] drain_candidate_delta [6];
  bit drain_candidate_ok [6];
  int drains_queued = 0;
  int close_buffer = 0;
  int drain_buffer = 0;
  bit draining = 1'b0;
  bit close_drain_seen = 1'b0;
  int rows_left_at_ready = 0;              // most drain beats still at the port when up_ready rose
  bit staged_sum_unknown = 1'b0;
  bit staged_mismatch_unknown = 1'b0;
  int replay_close = 0;
  int drain_row = 0;
  bit drain_ready_held = 1'b0;
  longint drain_first_edge = -1;
  longint drain_last_edge = -1;
  longint pass_first_edge = -1;
  int passes_compared = 0;
  longint contributions = 0;
  longint pass_start_edges [$];
  logic [31:0] drained_word [CELLS];

  // error injection
  typedef enum int {INJECT_NONE, INJECT_PENDING, INJECT_EITHER} inject_t;
  inject_t inject_state = INJECT_NONE;
  bit inject_unknown = 1'b0;
  longint inject_settle_at = 0;
  bit beat_nonzero_now = 1'b0;
  int beat_cell_now = 0;
  logic [15:0] beat_delta_now = '0;
  int candidate_count = 0;
  int candidate_cell [3];
  logic [15:0] candidate_delta [3];
  longint inject_edge = 0;
  longint inject_unknown_edge = 0;
  int injections_applied = 0;
  int last_inject_cell = -1;
  logic [15:0] last_inject_delta = '0;

  // register shadows
  logic [3:0] sh_shift = '0;
  logic sh_mismatch = 1'b0;
  logic [1:0] sh_irq_status = '0;
  logic [1:0] sh_irq_enable = '0;
  logic [31:0] sh_pass_count = '0;
  logic [63:0] sh_check_total = '0;
  logic [63:0] sh_drain_sum = '0;
  logic [63:0] sh_cam [8];
  logic [1:0] unk_irq_status = '0;
  logic unk_mismatch = 1'b0;
  bit unk_drain_sum = 1'b0;
  logic [1:0] event_bits = '0;             // {pass done, mismatch} of the compare in flight
  logic [63:0] staged_check_total = '0;
  logic [63:0] staged_drain_sum = '0;
  logic [63:0] staged_cam [8];
  longint reg_settle_at = 0;
  longint core_quiet_at = 0;

  // AXI transfer tracking
  bit wr_aw_seen = 1'b0;
  bit wr_w_seen = 1'b0;
  bit wr_applied = 1'b0;
  logic [11:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic [3:0] wr_strb = '0;
  logic [1:0] wr_resp_expected = OKAY;
  longint last_write_edge = -1;            // core edge index at which the last write took effect
  bit rd_outstanding = 1'b0;
  logic [11:0] rd_addr = '0;
  logic [31:0] rd_value = '0;
  logic [31:0] rd_mask = '0;
  logic [1:0] rd_resp_expected = OKAY;
  bit prev_b_stall = 1'b0;
  bit prev_r_stall = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;
  bit prev_dr_stall = 1'b0;
  logic [255:0] prev_dr_data = '0;
  logic prev_dr_last = 1'b0;
  bit irq_expect_1 = 1'b0;
  bit irq_expect_2 = 1'b0;
  bit irq_unsure_1 = 1'b1;
  bit irq_unsure_2 = 1'b1;
  bit irq_prev = 1'b0;
  longint irq_rise_edge = -1;

  // coverage counters
  int cov_read_write_edge = 0;
  int cov_reset_up = 0;
  int cov_reset_dr = 0;
  int cov_reset_aw = 0;
  int cov_reset_w = 0;
  int cov_reset_ar = 0;
  int cov_reset_b = 0;
  int cov_reset_r = 0;
  int cov_first_up = 0;
  int cov_first_axi = 0;
  int cov_inject_either = 0;
  int drain_full_rate = 0;

  // reference model vectors
  bit replay_active = 1'b0;
  int replay_pass = 0;
  logic [255:0] file_drain [3*ROWS];
  logic [63:0] file_sums [27];
  logic [31:0] file_shift [3];
  beat_t file_beats [4096];

  initial begin
    for (int c = 0; c < CELLS; c++)
      acc[c] = '0;
    for (int c = 0; c < 8; c++) begin
      cam[c] = '0;
      sh_cam[c] = '0;
      staged_cam[c] = '0;
    end
    for (int h = 0; h < 3; h++) begin
      candidate_cell[h] = 0;
      candidate_delta[h] = '0;
    end
    for (int h = 0; h < 6; h++) begin
      drain_candidate_cell[h] = 0;
      drain_candidate_delta[h] = '0;
      drain_candidate_ok[h] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      drain_shift[b] = 0;
      drain_candidates[b] = 0;
    end
  end

  // REGISTER MODEL
  function automatic bit core_registers_unsure();
    return pass_state == PASS_CLOSED || edge_count < reg_settle_at || edge_count < core_quiet_at;
  endfunction

  function automatic bit event_window();
    return pass_state == PASS_CLOSED || edge_count < reg_settle_at;
  endfunction

  function automatic bit inject_readback_unsure();
    return inject_unknown || inject_state == INJECT_EITHER || edge_count < inject_settle_at
           || edge_count < core_quiet_at;
  endfunction

  function automatic bit core_reset_zone();
    return !rst_n || !core_sync1 || !core_sync2 || edge_count < core_release_edge + 4;
  endfunction

  function automatic void register_expect(input logic [11:0] addr, output logic [31:0] value,
                                          output logic [31:0] mask, output logic [1:0] resp);
    bit unsure;
    int camera;
    unsure = core_registers_unsure();
    value = '0;
    mask = '1;
    resp = OKAY;
    if (addr == ADDR_ID) begin
      value = ID_VALUE;
    end else if (addr == ADDR_CTRL) begin
      value[3:0] = sh_shift;
      value[8] = inject_state != INJECT_NONE;
      if (inject_readback_unsure())
        mask[8] = 1'b0;
    end else if (addr == ADDR_STATUS) begin
      value[3] = sh_mismatch;
      mask[2:0] = '0;
      if (unk_mismatch || (event_bits[0] && event_window()))
        mask[3] = 1'b0;
    end else if (addr == ADDR_IRQ_STATUS) begin
      value[1:0] = sh_irq_status;
      mask[1:0] = ~(unk_irq_status | (event_window() ? event_bits : 2'b00));
    end else if (addr == ADDR_IRQ_ENABLE) begin
      value[1:0] = sh_irq_enable;
    end else if (addr == ADDR_PASS_COUNT) begin
      value = sh_pass_count;
      if (unsure)
        mask = '0;
    end else if (addr == ADDR_CHECK_LO || addr == ADDR_CHECK_HI) begin
      value = addr[2] ? sh_check_total[63:32] : sh_check_total[31:0];
      if (unsure)
        mask = '0;
    end else if (addr == ADDR_DRAIN_LO || addr == ADDR_DRAIN_HI) begin
      value = addr[2] ? sh_drain_sum[63:32] : sh_drain_sum[31:0];
      if (unsure || unk_drain_sum)
        mask = '0;
    end else if (addr >= ADDR_CAMERA && addr <= ADDR_CAMERA + 12'h03C && addr[1:0] == 2'b00) begin
      camera = int'(addr - ADDR_CAMERA) >> 3;
      value = addr[2] ? sh_cam[camera][63:32] : sh_cam[camera][31:0];
      if (unsure)
        mask = '0;
    end else begin
      resp = SLVERR;
    end
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] resp;
    register_expect(addr, value, mask, resp);
    return resp == OKAY;
  endfunction

  // A request is seen by beats taken after its write, and may also be seen by the beats
  // taken in the axi_clk cycle of the write, so those are candidates as well.
  function automatic void inject_request();
    if (core_reset_zone()) begin
      inject_unknown = 1'b1;
      inject_unknown_edge = edge_count;
      inject_state = INJECT_NONE;
    end else if (inject_state == INJECT_NONE && !inject_unknown) begin
      inject_state = INJECT_EITHER;
      inject_edge = edge_count;
      candidate_count = 0;
      if (beat_nonzero_now) begin
        candidate_cell[0] = beat_cell_now;
        candidate_delta[0] = beat_delta_now;
        candidate_count = 1;
        cov_inject_either++;
      end
    end else if (inject_state == INJECT_EITHER && candidate_count != 0) begin
      fail("bench stimulus: CTRL.INJECT written while the previous request is undecided");
    end
    inject_settle_at = edge_count + SETTLE;
    if (verbose)
      note($sformatf("injection request, state %0d, beat with lanes at this edge %b (cell %0d)", inject_state,
                     beat_nonzero_now, beat_cell_now));
  endfunction

  function automatic void apply_write();
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] resp;
    register_expect(wr_addr, value, mask, resp);
    wr_resp_expected = resp;
    last_write_edge = edge_count;
    if (wr_addr == ADDR_CTRL) begin
      if (wr_strb[0]) begin
        if (drains_queued > 0 && !(draining && drains_queued == 1) && sh_shift != wr_data[3:0])
          fail("bench stimulus: CTRL.SHIFT changed between the last beat and the drain");
        sh_shift = wr_data[3:0];
      end
      if (wr_strb[1] && wr_data[8])
        inject_request();
    end else if (wr_addr == ADDR_STATUS) begin
      if (wr_strb[0] && wr_data[3]) begin
        if (event_bits[0] && event_window())
          unk_mismatch = 1'b1;
        else begin
          sh_mismatch = 1'b0;
          unk_mismatch = 1'b0;
        end
      end
    end else if (wr_addr == ADDR_IRQ_STATUS) begin
      if (wr_strb[0]) begin
        for (int b = 0; b < 2; b++)
          if (wr_data[b]) begin
            if (event_bits[b] && event_window())
              unk_irq_status[b] = 1'b1;
            else begin
              sh_irq_status[b] = 1'b0;
              unk_irq_status[b] = 1'b0;
            end
          end
      end
    end else if (wr_addr == ADDR_IRQ_ENABLE) begin
      if (wr_strb[0])
        sh_irq_enable = wr_data[1:0];
    end
  endfunction

  function automatic void resolve_unknowns(logic [11:0] addr, logic [31:0] data);
    if (addr == ADDR_IRQ_STATUS && !event_window() && unk_irq_status != 0) begin
      sh_irq_status = (sh_irq_status & ~unk_irq_status) | (data[1:0] & unk_irq_status);
      unk_irq_status = '0;
    end
    if (addr == ADDR_STATUS && !event_window() && unk_mismatch) begin
      sh_mismatch = data[3];
      unk_mismatch = 1'b0;
    end
    if (addr == ADDR_CTRL && inject_unknown && edge_count >= inject_settle_at && edge_count >= core_quiet_at) begin
      inject_state = data[8] ? INJECT_PENDING : INJECT_NONE;
      inject_unknown = 1'b0;
    end
  endfunction

  // CORE MODEL
  function automatic void model_core_reset();
    for (int c = 0; c < CELLS; c++)
      acc[c] = '0;
    for (int c = 0; c < 8; c++) begin
      cam[c] = '0;
      sh_cam[c] = '0;
    end
    if (event_bits != 0) begin
      unk_irq_status |= event_bits;
      unk_mismatch |= event_bits[0];
      event_bits = '0;
    end
    pass_state = PASS_OPEN;
    pass_first_edge = -1;
    drains_queued = 0;
    close_buffer = 0;
    drain_buffer = 0;
    draining = 1'b0;
    drain_row = 0;
    candidate_count = 0;
    sh_pass_count = '0;
    sh_check_total = '0;
    sh_drain_sum = '0;
    unk_drain_sum = 1'b0;
    if (inject_state != INJECT_NONE || inject_unknown)
      inject_settle_at = edge_count + SETTLE;
    inject_state = INJECT_NONE;
    // a request written while the core is in reset may still arrive after it
    if (!(inject_unknown && inject_unknown_edge >= core_entry_edge - 4))
      inject_unknown = 1'b0;
    reg_settle_at = 0;
    core_quiet_at = edge_count + 4 + SETTLE;
    clear_count = 0;
    prev_dr_stall = 1'b0;
  endfunction

  // The tile of a closed pass moves to a drain buffer, and the next pass starts from zero.
  function automatic void close_pass();
    logic [63:0] check_total;
    logic [63:0] base_sum;
    logic [63:0] sum [3];
    int buffer;
    if (inject_state == INJECT_EITHER && candidate_count != 0)
      fail("bench stimulus: an undecided injection request is left at the end of a pass");
    if (drains_queued == 2) begin
      fail("a third pass closed before the older drains ended");
      return;
    end
    buffer = close_buffer;
    base_sum = '0;
    for (int c = 0; c < CELLS; c++) begin
      drain_tile[buffer*CELLS + c] = acc[c];
      base_sum = add_channels(base_sum, acc[c]);
      acc[c] = '0;
    end
    check_total = '0;
    for (int c = 0; c < 8; c++) begin
      check_total = add_channels(check_total, cam[c]);
      staged_cam[c] = cam[c];
      cam[c] = '0;
    end
    drain_shift[buffer] = int'(sh_shift);
    drain_candidates[buffer] = candidate_count;
    staged_sum_unknown = 1'b0;
    staged_mismatch_unknown = 1'b0;
    for (int h = 0; h < 3; h++) begin
      drain_candidate_cell[3*buffer + h] = candidate_cell[h];
      drain_candidate_delta[3*buffer + h] = candidate_delta[h];
      drain_candidate_ok[3*buffer + h] = 1'b1;
      sum[h] = base_sum;
      sum[h][15:0] = base_sum[15:0] + (h < candidate_count ? candidate_delta[h] : 16'h0);
      if (h < candidate_count && sum[h] != sum[0])
        staged_sum_unknown = 1'b1;
      if (h < candidate_count && (sum[h] != check_total) != (sum[0] != check_total))
        staged_mismatch_unknown = 1'b1;
    end
    staged_check_total = check_total;
    staged_drain_sum = sum[0];
    event_bits = {1'b1, sum[0] != check_total};
    if (staged_mismatch_unknown)
      event_bits[0] = 1'b1;
    if (replay_active) begin
      if (check_total !== file_sums[9*replay_close])
        fail($sformatf("reference check total %h differs from the vector file %h", check_total, file_sums[9*replay_close]));
      for (int c = 0; c < 8; c++)
        if (staged_cam[c] !== file_sums[9*replay_close + 1 + c])
          fail($sformatf("reference camera %0d sum differs from the vector file", c));
      replay_close++;
    end
    candidate_count = 0;
    close_buffer = 1 - close_buffer;
    drains_queued++;
    close_drain_seen = 1'b0;
    pass_state = PASS_CLOSED;
  endfunction

  function automatic void model_beat();
    beat_t beat;
    logic [63:0] products;
    logic [63:0] added;
    int lowest;
    beat = make_beat(up_feature, up_weight, up_index, up_mask, up_camera, up_last);
    beat_nonzero_now = up_mask != 0;
    if (pass_first_edge < 0) begin
      pass_first_edge = edge_count;
      pass_start_edges.push_back(edge_count);
    end
    lowest = -1;
    for (int l = 0; l < LANES; l++)
      if (up_mask[l] && lowest < 0)
        lowest = l;
    if (lowest >= 0) begin
      products = lane_products(beat, lowest);
      beat_cell_now = int'(beat_index(beat, lowest));
      beat_delta_now = products[0] ? 16'hFFFF : 16'h0001;
    end
    if (verbose && lowest >= 0)
      note($sformatf("beat taken, lowest lane %0d in cell %0d", lowest, beat_cell_now));

    // an undecided request resolves at the next beat with lanes
    if (beat_nonzero_now && inject_unknown) begin
      candidate_count = 2;
      candidate_cell[0] = beat_cell_now;
      candidate_delta[0] = beat_delta_now;
      candidate_cell[1] = beat_cell_now;
      candidate_delta[1] = '0;
      inject_unknown = 1'b0;
      inject_settle_at = edge_count + SETTLE;
    end else if (beat_nonzero_now && inject_state == INJECT_EITHER) begin
      if (edge_count >= inject_edge + 2 && candidate_count == 0) begin
        inject_state = INJECT_PENDING;
      end else begin
        candidate_cell[candidate_count] = beat_cell_now;
        candidate_delta[candidate_count] = beat_delta_now;
        candidate_count++;
        if (edge_count >= inject_edge + 2)
          inject_state = INJECT_NONE;
        else
          cov_inject_either++;
      end
      inject_settle_at = edge_count + SETTLE;
    end

    for (int l = 0; l < LANES; l++) begin
      if (up_mask[l]) begin
        products = lane_products(beat, l);
        cam[up_camera] = add_channels(cam[up_camera], products);
        added = products;
        if (l == lowest && inject_state == INJECT_PENDING) begin
          added[0] = ~added[0];
          inject_state = INJECT_NONE;
          inject_settle_at = edge_count + SETTLE;
          injections_applied++;
          last_inject_cell = beat_cell_now;
          last_inject_delta = beat_delta_now;
          if (verbose)
            note($sformatf("injection expected in cell %0d", beat_cell_now));
        end
        acc[beat_index(beat, l)] = add_channels(acc[beat_index(beat, l)], added);
        contributions++;
      end
    end

    if (up_last)
      close_pass();
  endfunction

  function automatic void model_drain_row();
    int tile_cell;
    int buffer;
    int count;
    logic [63:0] value;
    logic [7:0] got;
    logic [7:0] expected;
    logic [15:0] delta;
    logic [255:0] expected_row;
    bit any_match;

    if (!draining) begin
      if (drains_queued == 0) begin
        fail("drain beat taken with no pass ended");
        return;
      end
      draining = 1'b1;
      drain_row = 0;
      drain_ready_held = 1'b1;
      drain_first_edge = edge_count;
    end
    buffer = drain_buffer;
    count = drain_candidates[buffer];

    for (int b = 0; b < 8; b++) begin
      tile_cell = 8 * drain_row + b;
      value = drain_tile[buffer*CELLS + tile_cell];
      for (int k = 0; k < 4; k++) begin
        got = dr_data[32*b + 8*k +: 8];
        expected = drain_byte(value[16*k +: 16], drain_shift[buffer]);
        expected_row[32*b + 8*k +: 8] = expected;
        if (count == 0) begin
          if (got !== expected)
            fail($sformatf("drain row %0d cell %0d channel %0d: got %0d, expected %0d (accumulator %0d, shift %0d)",
                           drain_row, tile_cell, k, $signed(got), $signed(expected), $signed(value[16*k +: 16]),
                           drain_shift[buffer]));
        end else begin
          any_match = 1'b0;
          for (int h = 0; h < count; h++) begin
            delta = (k == 0 && tile_cell == drain_candidate_cell[3*buffer + h]) ? drain_candidate_delta[3*buffer + h] : 16'h0;
            if (got === drain_byte(value[16*k +: 16] + delta, drain_shift[buffer]))
              any_match = 1'b1;
            else
              drain_candidate_ok[3*buffer + h] = 1'b0;
          end
          if (!any_match)
            fail($sformatf("drain row %0d cell %0d channel %0d: got %0d, expected %0d (accumulator %0d, shift %0d)",
                           drain_row, tile_cell, k, $signed(got), $signed(expected), $signed(value[16*k +: 16]),
                           drain_shift[buffer]));
        end
      end
      drained_word[tile_cell] = dr_data[32*b +: 32];
    end

    if (replay_active) begin
      if (expected_row !== file_drain[replay_pass*ROWS + drain_row] && count == 0)
        fail($sformatf("reference model and vector file differ on pass %0d row %0d", replay_pass, drain_row));
      if (dr_data !== file_drain[replay_pass*ROWS + drain_row])
        fail($sformatf("drain row %0d of vector pass %0d differs from the vector file", drain_row, replay_pass));
    end

    if (dr_last !== (drain_row == ROWS - 1))
      fail($sformatf("dr_last is %b on row %0d", dr_last, drain_row));

    drain_row++;
    if (drain_row == ROWS) begin
      drain_last_edge = edge_count;
      if (count != 0) begin
        any_match = 1'b0;
        for (int h = 0; h < count; h++)
          any_match |= drain_candidate_ok[3*buffer + h];
        if (!any_match)
          fail("the tile matches no allowed place of the injected corruption");
        for (int h = 0; h < count; h++)
          if (drain_candidate_ok[3*buffer + h] && drain_candidate_delta[3*buffer + h] != 0) begin
            injections_applied++;
            last_inject_cell = drain_candidate_cell[3*buffer + h];
            last_inject_delta = drain_candidate_delta[3*buffer + h];
            break;
          end
      end
      if (replay_active)
        replay_pass++;
      if (drain_ready_held)
        drain_full_rate++;
      draining = 1'b0;
      drains_queued--;
      drain_buffer = 1 - drain_buffer;
    end
  endfunction

  function automatic void apply_compare();
    sh_pass_count = sh_pass_count + 1;
    passes_compared++;
    sh_check_total = staged_check_total;
    sh_drain_sum = staged_drain_sum;
    unk_drain_sum = staged_sum_unknown;
    for (int c = 0; c < 8; c++)
      sh_cam[c] = staged_cam[c];
    if (staged_mismatch_unknown) begin
      unk_irq_status[0] = 1'b1;
      unk_mismatch = 1'b1;
    end
    sh_irq_status = sh_irq_status | (event_bits & ~unk_irq_status);
    if (event_bits[0] && !unk_mismatch)
      sh_mismatch = 1'b1;
    if (draining && drains_queued == 1 && ROWS - drain_row > rows_left_at_ready)
      rows_left_at_ready = ROWS - drain_row;
    pass_state = PASS_OPEN;
    pass_first_edge = -1;
    reg_settle_at = edge_count + SETTLE;
  endfunction

  function automatic void core_sample();
    bit up_take;
    bit dr_take;
    up_take = up_valid && up_ready;
    dr_take = dr_valid && dr_ready;
    if (verbose)
      $display("[edge %0d] up %b%b last %b mask %h  dr %b%b last %b  state %0d queued %0d row %0d", edge_count, up_valid,
               up_ready, up_last, up_mask, dr_valid, dr_ready, dr_last, pass_state, drains_queued, drain_row);
    beat_nonzero_now = 1'b0;
    up_ready_now = up_ready;

    if (clear_count < 1000)
      clear_count++;
    if (up_ready && clear_count <= ROWS)
      fail($sformatf("up_ready rose %0d cycles after the core reset, before the tile was cleared", clear_count));
    if (up_valid && clear_count == 1)
      cov_first_up++;

    // up_ready stays low after the last beat until the drain of the pass is read and compared
    if (pass_state == PASS_CLOSED && dr_valid && drains_queued == 1)
      close_drain_seen = 1'b1;
    if (up_ready && pass_state == PASS_CLOSED) begin
      if (!close_drain_seen)
        fail("up_ready high after the last beat of a pass before its drain began");
      apply_compare();
    end
    if (pass_state == PASS_OPEN && edge_count >= reg_settle_at)
      event_bits = '0;

    // drain port
    if (prev_dr_stall && (dr_valid !== 1'b1 || dr_data !== prev_dr_data || dr_last !== prev_dr_last))
      fail("drain beat changed or was withdrawn while dr_ready was low");
    if (draining && !dr_ready)
      drain_ready_held = 1'b0;
    if (draining && drain_ready_held && !dr_valid)
      fail($sformatf("drain paused after row %0d although dr_ready was held high", drain_row - 1));
    if (dr_valid && drains_queued == 0)
      fail("dr_valid high with no pass waiting to drain");

    if (dr_take && drains_queued != 0)
      model_drain_row();
    if (up_take)
      model_beat();

    prev_dr_stall = dr_valid && !dr_ready;
    prev_dr_data = dr_data;
    prev_dr_last = dr_last;
    mon_up_take = up_take;
    mon_dr_take = dr_take;
  endfunction

  // AXI MODEL
  function automatic void axi_reset_model();
    sh_shift = '0;
    sh_mismatch = 1'b0;
    sh_irq_status = '0;
    sh_irq_enable = '0;
    unk_irq_status = '0;
    unk_mismatch = 1'b0;
    if (event_bits != 0) begin
      unk_irq_status = event_bits;
      unk_mismatch = event_bits[0];
    end
    if (inject_state != INJECT_NONE)
      inject_unknown = 1'b1;
    if (drains_queued > 0 && !(draining && drains_queued == 1) && sh_shift != 0)
      fail("bench stimulus: AXI reset while a pass waits to drain with a non-zero shift");
    wr_aw_seen = 1'b0;
    wr_w_seen = 1'b0;
    wr_applied = 1'b0;
    rd_outstanding = 1'b0;
    prev_b_stall = 1'b0;
    prev_r_stall = 1'b0;
    irq_expect_1 = 1'b0;
    irq_expect_2 = 1'b0;
    irq_unsure_1 = 1'b0;
    irq_unsure_2 = 1'b0;
  endfunction

  function automatic void axi_sample();
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0] resp;

    // held responses and ready rules
    if (prev_b_stall && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp))
      fail("write response changed or was withdrawn while bready was low");
    if (prev_r_stall && (axi_rvalid !== 1'b1 || axi_rdata !== prev_rdata || axi_rresp !== prev_rresp))
      fail("read response changed or was withdrawn while rready was low");
    if (wr_aw_seen && axi_awready)
      fail("axi_awready high again before the write response was taken");
    if (wr_w_seen && axi_wready)
      fail("axi_wready high again before the write response was taken");
    if (rd_outstanding && axi_arready)
      fail("axi_arready high again before the read response was taken");
    if (axi_bvalid && !wr_applied)
      fail("axi_bvalid high with no write taken");
    if (axi_rvalid && !rd_outstanding)
      fail("axi_rvalid high with no read taken");

    aw_take = axi_awvalid && axi_awready;
    w_take = axi_wvalid && axi_wready;
    b_take = axi_bvalid && axi_bready;
    ar_take = axi_arvalid && axi_arready;
    r_take = axi_rvalid && axi_rready;

    if (r_take) begin
      if (axi_rresp !== rd_resp_expected)
        fail($sformatf("read of 0x%03h: rresp %0d, expected %0d", rd_addr, axi_rresp, rd_resp_expected));
      if (((axi_rdata ^ rd_value) & rd_mask) != 0 || $isunknown(axi_rdata))
        fail($sformatf("read of 0x%03h: rdata 0x%08h, expected 0x%08h under mask 0x%08h",
                       rd_addr, axi_rdata, rd_value, rd_mask));
      resolve_unknowns(rd_addr, axi_rdata);
      rd_outstanding = 1'b0;
    end
    if (b_take) begin
      if (axi_bresp !== wr_resp_expected)
        fail($sformatf("write of 0x%03h: bresp %0d, expected %0d", wr_addr, axi_bresp, wr_resp_expected));
      wr_aw_seen = 1'b0;
      wr_w_seen = 1'b0;
      wr_applied = 1'b0;
    end

    // a read sees the registers as they were before this edge
    if (ar_take) begin
      register_expect(axi_araddr, value, mask, resp);
      rd_addr = axi_araddr;
      rd_value = value;
      rd_mask = mask;
      rd_resp_expected = resp;
      rd_outstanding = 1'b1;
    end
    if (aw_take) begin
      wr_aw_seen = 1'b1;
      wr_addr = axi_awaddr;
    end
    if (w_take) begin
      wr_w_seen = 1'b1;
      wr_data = axi_wdata;
      wr_strb = axi_wstrb;
    end
    if (wr_aw_seen && wr_w_seen && !wr_applied && (aw_take || w_take)) begin
      apply_write();
      wr_applied = 1'b1;
      if (ar_take)
        cov_read_write_edge++;
    end

    prev_b_stall = axi_bvalid && !axi_bready;
    prev_r_stall = axi_rvalid && !axi_rready;
    prev_bresp = axi_bresp;
    prev_rdata = axi_rdata;
    prev_rresp = axi_rresp;
  endfunction

  // irq follows IRQ_STATUS & IRQ_ENABLE one axi_clk cycle after the register changes
  function automatic void irq_sample();
    bit unsure_now;
    if (!irq_unsure_2 && irq !== irq_expect_2)
      fail($sformatf("irq is %b, expected %b", irq, irq_expect_2));
    unsure_now = event_window() || ((unk_irq_status & sh_irq_enable) != 0) || edge_count < core_quiet_at;
    irq_expect_2 = irq_expect_1;
    irq_unsure_2 = irq_unsure_1;
    irq_expect_1 = (sh_irq_status & sh_irq_enable) != 0;
    irq_unsure_1 = unsure_now;
  endfunction

  // SAMPLE POINT
  // Inputs change at the falling edge of clk and every output is a register,
  // so a quarter period later both are stable up to the next rising edge.
  function automatic void sample_edge();
    bit axi_edge;
    bit core_reset_now;
    bit axi_reset_now;
    axi_edge = axi_clk == 1'b0;
    core_reset_now = !core_sync2;
    axi_reset_now = !axi_sync2;

    if (edge_count >= 4)
      core_armed = 1'b1;
    if (axi_edge_count >= 4)
      axi_armed = 1'b1;

    if (core_armed) begin
      if ($isunknown(up_ready) || $isunknown(dr_valid) || (dr_valid === 1'b1 && $isunknown({dr_last, dr_data})))
        fail("unknown value on the contribution or drain outputs");
    end
    if (axi_armed && axi_edge) begin
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, irq}))
        fail("unknown value on an AXI control output or irq");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp))
        fail("unknown write response");
      if (axi_rvalid === 1'b1 && $isunknown({axi_rresp, axi_rdata}))
        fail("unknown read response");
    end

    // handshakes at the first edge after a reset pin falls
    if (!rst_n && rst_pin_was_high) begin
      if (up_valid && up_ready)
        cov_reset_up++;
      if (dr_valid && dr_ready)
        cov_reset_dr++;
    end
    if (axi_edge && !axi_rst_n && axi_pin_was_high) begin
      if (axi_awvalid && axi_awready)
        cov_reset_aw++;
      if (axi_wvalid && axi_wready)
        cov_reset_w++;
      if (axi_arvalid && axi_arready)
        cov_reset_ar++;
      if (axi_bvalid && axi_bready)
        cov_reset_b++;
      if (axi_rvalid && axi_rready)
        cov_reset_r++;
    end
    rst_pin_was_high = rst_n;
    if (axi_edge)
      axi_pin_was_high = axi_rst_n;
    if (!rst_n)
      core_quiet_at = edge_count + 4 + SETTLE;

    // core domain
    if (core_reset_now) begin
      if (core_armed && (up_ready !== 1'b0 || dr_valid !== 1'b0))
        fail("up_ready or dr_valid high while the core is in reset");
      if (!core_in_reset) begin
        core_epoch++;
        core_entry_edge = edge_count;
      end
      model_core_reset();
      mon_up_take = 1'b0;
      mon_dr_take = 1'b0;
      core_in_reset = 1'b1;
    end else begin
      if (core_in_reset)
        core_release_edge = edge_count - 1;
      core_in_reset = 1'b0;
      core_sample();
    end

    // AXI domain
    if (axi_edge) begin
      if (axi_reset_now) begin
        if (axi_armed && ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0))
          fail("an AXI ready or valid output is high while the AXI domain is in reset");
        if (axi_armed && axi_in_reset && irq !== 1'b0)
          fail("irq high while the AXI domain is in reset");
        if (!axi_in_reset) begin
          axi_epoch++;
          axi_entry_edge = edge_count;
        end
        axi_reset_model();
        axi_in_reset = 1'b1;
      end else begin
        if (axi_in_reset) begin
          axi_release_edge = edge_count;
          if (axi_awvalid || axi_arvalid || axi_wvalid)
            cov_first_axi++;
        end
        axi_in_reset = 1'b0;
        axi_sample();
        irq_sample();
      end
      if (irq === 1'b1 && !irq_prev)
        irq_rise_edge = edge_count;
      irq_prev = irq === 1'b1;
    end

    // synchronizer models, as they stand after this edge
    core_sync2 = core_sync1;
    core_sync1 = rst_n;
    if (axi_edge) begin
      axi_parity = int'(edge_count % 2);
      axi_sync2 = axi_sync1;
      axi_sync1 = axi_rst_n;
      axi_edge_count++;
    end
    edge_count++;
    if (edge_count > watchdog_edges) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_edges));
      finish_bench();
    end
  endfunction

  always @(negedge clk) begin
    #(quarter_ns);
    sample_edge();
  end

  // CONTRIBUTION DRIVER
  beat_t up_queue [$];
  int up_gap_queue [$];
  bit up_presenting = 1'b0;

  always @(negedge clk) begin
    if (mon_up_take)
      up_presenting = 1'b0;
    if (!up_presenting && up_queue.size() != 0) begin
      if (up_gap_queue[0] > 0)
        up_gap_queue[0] = up_gap_queue[0] - 1;
      else begin
        {up_last, up_camera, up_mask, up_index, up_weight, up_feature} = up_queue[0][BEAT_USED-1:0];
        up_queue.delete(0);
        up_gap_queue.delete(0);
        up_presenting = 1'b1;
      end
    end
    up_valid = up_presenting;
    if (!up_presenting) begin
      up_feature = idle_stimulus.next32();
      for (int l = 0; l < LANES; l++) begin
        up_weight[8*l +: 8] = idle_stimulus.next32();
        up_index[10*l +: 10] = idle_stimulus.next32();
      end
      up_mask = idle_stimulus.next32();
      up_camera = idle_stimulus.next32();
      up_last = idle_stimulus.next32() % 2;
    end
  end

  // DRAIN READY
  int drain_mode = 0;                      // 0 high, 1 random, 2 low, 3 alternate
  int drain_percent = 50;

  always @(negedge clk) begin
    case (drain_mode)
      0: dr_ready = 1'b1;
      1: dr_ready = ready_stimulus.chance(drain_percent);
      2: dr_ready = 1'b0;
      default: dr_ready = ~dr_ready;
    endcase
  end

  // AXI MASTER
  // Every task starts and ends at the falling clk edge before a rising axi_clk edge.
  task automatic axi_wait_edge();
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input int b_wait,
                           output logic [1:0] resp, output bit done);
    int epoch;
    int waited;
    int gap_left;
    int stall;
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    if (axi_clk !== 1'b0)
      fail("bench timing: write offered away from an axi_clk edge");
    epoch = axi_epoch;
    waited = 0;
    gap_left = gap;
    stall = b_wait;
    aw_done = 1'b0;
    w_done = 1'b0;
    done = 1'b0;
    resp = 2'bxx;
    axi_awaddr = addr;
    axi_awprot = write_stimulus.next32();
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = order != 2;
    axi_wvalid = order != 1;
    forever begin
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      axi_wait_edge();
      if (axi_epoch != epoch) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (aw_now) begin
        aw_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = write_stimulus.next32();
      end
      if (w_now) begin
        w_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = write_stimulus.next32();
        axi_wstrb = write_stimulus.next32();
      end
      if (aw_done && w_done)
        break;
      if (order == 1 && aw_done && !axi_wvalid) begin
        if (gap_left > 0)
          gap_left--;
        else
          axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strb;
      end
      if (order == 2 && w_done && !axi_awvalid) begin
        if (gap_left > 0)
          gap_left--;
        else
          axi_awvalid = 1'b1;
        axi_awaddr = addr;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("write to 0x%03h not accepted", addr));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    waited = 0;
    forever begin
      axi_bready = stall == 0;
      b_now = axi_bvalid && axi_bready;
      if (b_now)
        resp = axi_bresp;
      if (axi_bvalid && stall > 0)
        stall--;
      axi_wait_edge();
      if (axi_epoch != epoch) begin
        axi_bready = 1'b0;
        return;
      end
      if (b_now)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no write response for 0x%03h", addr));
        axi_bready = 1'b0;
        return;
      end
    end
    axi_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, input int r_wait, output logic [31:0] data,
                          output logic [1:0] resp, output bit done);
    int epoch;
    int waited;
    int stall;
    bit ar_now;
    bit r_now;
    if (axi_clk !== 1'b0)
      fail("bench timing: read offered away from an axi_clk edge");
    epoch = axi_epoch;
    waited = 0;
    stall = r_wait;
    done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    axi_araddr = addr;
    axi_arprot = read_stimulus.next32();
    axi_arvalid = 1'b1;
    forever begin
      ar_now = axi_arvalid && axi_arready;
      axi_wait_edge();
      if (axi_epoch != epoch) begin
        axi_arvalid = 1'b0;
        return;
      end
      if (ar_now)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("read of 0x%03h not accepted", addr));
        axi_arvalid = 1'b0;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = read_stimulus.next32();
    waited = 0;
    forever begin
      axi_rready = stall == 0;
      r_now = axi_rvalid && axi_rready;
      if (r_now) begin
        data = axi_rdata;
        resp = axi_rresp;
      end
      if (axi_rvalid && stall > 0)
        stall--;
      axi_wait_edge();
      if (axi_epoch != epoch) begin
        axi_rready = 1'b0;
        return;
      end
      if (r_now)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("no read response for 0x%03h", addr));
        axi_rready = 1'b0;
        return;
      end
    end
    axi_rready = 1'b0;
    done = 1'b1;
  endtask

  // Tests hand their transfers to two agents, so each channel driver exists once.
  bit write_pending = 1'b0;
  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0] write_strb = '0;
  int write_order = 0;
  int write_gap = 0;
  int write_stall = 0;
  logic [1:0] write_resp = '0;
  bit write_done = 1'b0;
  bit read_pending = 1'b0;
  logic [11:0] read_addr = '0;
  int read_stall = 0;
  logic [31:0] read_data = '0;
  logic [1:0] read_resp = '0;
  bit read_done = 1'b0;

  initial begin : write_agent
    forever begin
      wait (write_pending);
      axi_write_raw(write_addr, write_data, write_strb, write_order, write_gap, write_stall, write_resp, write_done);
      write_pending = 1'b0;
    end
  end

  initial begin : read_agent
    forever begin
      wait (read_pending);
      axi_read_raw(read_addr, read_stall, read_data, read_resp, read_done);
      read_pending = 1'b0;
    end
  end

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input int b_wait,
                           output logic [1:0] resp, output bit done);
    write_addr = addr;
    write_data = data;
    write_strb = strb;
    write_order = order;
    write_gap = gap;
    write_stall = b_wait;
    write_pending = 1'b1;
    wait (!write_pending);
    resp = write_resp;
    done = write_done;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int r_wait, output logic [31:0] data,
                          output logic [1:0] resp, output bit done);
    read_addr = addr;
    read_stall = r_wait;
    read_pending = 1'b1;
    wait (!read_pending);
    data = read_data;
    resp = read_resp;
    done = read_done;
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axi_wait_edge();
    axi_write(addr, data, strb, 0, 0, 0, resp, done);
    if (!done)
      fail($sformatf("write to 0x%03h was cut off", addr));
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_wait_edge();
    axi_read(addr, 0, data, resp, done);
    if (!done)
      fail($sformatf("read of 0x%03h was cut off", addr));
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    csr_read(addr, data);
    if (((data ^ expected) & mask) != 0 || $isunknown(data & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", addr, data, expected, mask));
  endtask

  task automatic check_all_registers();
    logic [31:0] data;
    csr_read(ADDR_ID, data);
    csr_read(ADDR_CTRL, data);
    csr_read(ADDR_STATUS, data);
    csr_read(ADDR_IRQ_STATUS, data);
    csr_read(ADDR_IRQ_ENABLE, data);
    csr_read(ADDR_PASS_COUNT, data);
    csr_read(ADDR_CHECK_LO, data);
    csr_read(ADDR_CHECK_HI, data);
    csr_read(ADDR_DRAIN_LO, data);
    csr_read(ADDR_DRAIN_HI, data);
    for (int a = 0; a < 16; a++)
      csr_read(ADDR_CAMERA + 12'(4*a), data);
  endtask

  // Reads the registers a compare updates and checks them against the last pass of the model.
  task automatic check_pass_registers();
    csr_expect(ADDR_PASS_COUNT, sh_pass_count);
    csr_expect(ADDR_CHECK_LO, sh_check_total[31:0]);
    csr_expect(ADDR_CHECK_HI, sh_check_total[63:32]);
    if (!unk_drain_sum) begin
      csr_expect(ADDR_DRAIN_LO, sh_drain_sum[31:0]);
      csr_expect(ADDR_DRAIN_HI, sh_drain_sum[63:32]);
    end
    csr_expect(ADDR_IRQ_STATUS, {30'b0, sh_irq_status}, {30'b0, ~unk_irq_status});
    csr_expect(ADDR_STATUS, {28'b0, sh_mismatch, 3'b0}, {28'b0, !unk_mismatch, 3'b0});
  endtask

  task automatic check_camera_registers();
    for (int c = 0; c < 8; c++) begin
      csr_expect(ADDR_CAMERA + 12'(8*c), sh_cam[c][31:0]);
      csr_expect(ADDR_CAMERA + 12'(8*c + 4), sh_cam[c][63:32]);
    end
  endtask

  // BACKGROUND AXI TRAFFIC
  bit background_run = 1'b0;
  bit background_busy = 1'b0;

  initial begin : background
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    logic [11:0] addr;
    forever begin
      @(negedge clk);
      if (background_run) begin
        background_busy = 1'b1;
        while (background_run) begin
          while (axi_sync2 !== 1'b1)
            @(negedge clk);
          while (axi_clk !== 1'b0)
            @(negedge clk);
          case (background_stimulus.range(0, 3))
            0: addr = ADDR_ID;
            1: addr = ADDR_IRQ_ENABLE;
            2: addr = ADDR_CTRL;
            default: addr = ADDR_IRQ_STATUS;
          endcase
          fork
            axi_write(ADDR_IRQ_ENABLE, background_stimulus.next32(), 4'hF, background_stimulus.range(0, 2), 0, background_stimulus.range(0, 1), resp, done);
            axi_read(addr, background_stimulus.range(0, 1), data, resp, done);
          join
        end
        background_busy = 1'b0;
      end
    end
  end

  task automatic background_stop();
    background_run = 1'b0;
    while (background_busy)
      @(negedge clk);
  endtask

  // PASS STAGING
  beat_t stage_beats [$];
  int stage_gaps [$];

  task automatic stage(input beat_t beat, input int gap = 0);
    stage_beats.push_back(beat);
    stage_gaps.push_back(gap);
  endtask


  task automatic wait_pass_done();
    int guard;
    guard = 0;
    while (!(up_queue.size() == 0 && !up_presenting && pass_state == PASS_OPEN && drains_queued == 0
             && edge_count >= reg_settle_at
             && !core_in_reset && clear_count > ROWS)) begin
      @(negedge clk);
      guard++;
      if (guard > 40000) begin
        fail("pass did not complete");
        finish_bench();
      end
    end
  endtask

  // shift: -1 keeps CTRL.SHIFT, -2 picks it from the staged beats
  task automatic launch(input int shift);
    if (shift == -2)
      shift = stimulus.plan_shift(stage_beats);
    if (shift >= 0 && shift != int'(sh_shift)) begin
      wait_pass_done();
      csr_write(ADDR_CTRL, shift, 4'b0001);
    end
    foreach (stage_beats[i]) begin
      up_queue.push_back(stage_beats[i]);
      up_gap_queue.push_back(stage_gaps[i]);
    end
    stage_beats.delete();
    stage_gaps.delete();
  endtask

  task automatic run_pass(input int shift);
    launch(shift);
    wait_pass_done();
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  // negedge before core edge number target
  task automatic wait_until_edge(input longint target);
    if (edge_count > target)
      fail($sformatf("bench timing: edge %0d already passed", target));
    while (edge_count < target)
      @(negedge clk);
  endtask


  // RESETS
  task automatic core_reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int cycles);
    axi_rst_n = 1'b0;
    repeat (cycles) axi_wait_edge();
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (!(core_sync2 === 1'b1 && !core_in_reset && up_ready_now && clear_count > ROWS)) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("up_ready did not rise after the core reset");
        finish_bench();
      end
    end
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (10) axi_wait_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_ready();
    wait_edges(SETTLE);
  endtask

  // COMMON TEST TASKS
  int event_delay [2];                     // edges from the last drain beat to the IRQ_STATUS update, by parity
  bit event_delay_known [2];
  int write_latency = -1;                  // edges from presenting AW and W together to the write taking effect


  function automatic void close_stage();
    stage_beats[stage_beats.size() - 1][LAST_BIT] = 1'b1;
  endfunction

  task automatic wait_irq(input bit level, input int limit = 400);
    int guard;
    guard = 0;
    while (irq !== level) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("irq did not go to %b", level));
        return;
      end
    end
  endtask

  task automatic clear_interrupts();
    csr_write(ADDR_IRQ_STATUS, 32'h3);
    csr_write(ADDR_STATUS, 32'h8);
  endtask

  task automatic measure_write_latency();
    longint presented;
    logic [1:0] resp;
    bit done;
    axi_wait_edge();
    presented = edge_count;
    axi_write(ADDR_IRQ_ENABLE, {30'b0, sh_irq_enable}, 4'hF, 0, 0, 0, resp, done);
    write_latency = int'(last_write_edge - presented);
    note($sformatf("write takes effect %0d edges after AW and W are offered", write_latency));
  endtask

  // one small one-beat pass with dr_ready high
  task automatic small_pass_start(input int gap);
    drain_mode = 0;
    stage(small_beat(0, 0, 1'b1), gap);
    launch(-1);
  endtask

  task automatic wait_drain_start();
    int guard;
    guard = 0;
    while (!draining) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("drain did not start");
        finish_bench();
      end
    end
  endtask

  // One small pass whose drain is held until the output backs up and then released at
  // an edge of the given parity. Returns the edge of the last drain beat.
  task automatic placed_pass(input int parity, output longint last_drain);
    drain_mode = 2;
    stage(small_beat(0, 0, 1'b1), 0);
    launch(-1);
    while (!(dr_valid === 1'b1 && pass_state == PASS_CLOSED))
      @(negedge clk);
    wait_edges(12);
    if ((edge_count + ROWS) % 2 != parity)
      @(negedge clk);
    last_drain = edge_count + ROWS;
    #(quarter_ns / 2);
    drain_mode = 0;
  endtask

  // Edges from the last drain beat of a placed pass to the axi_clk edge that sets
  // IRQ_STATUS.PASS_DONE, measured from the rise of irq one axi_clk cycle later.
  task automatic calibrate_events();
    longint last_drain;
    int delay;
    csr_write(ADDR_IRQ_ENABLE, 32'h2);
    for (int attempt = 0; attempt < 4; attempt++) begin
      wait_pass_done();
      clear_interrupts();
      wait_edges(8);
      irq_rise_edge = -1;
      placed_pass(attempt % 2, last_drain);
      wait_pass_done();
      wait_irq(1'b1);
      if (drain_last_edge != last_drain)
        fail($sformatf("last drain beat at edge %0d, expected %0d", drain_last_edge, last_drain));
      delay = int'(irq_rise_edge - 4 - last_drain);
      if (event_delay_known[attempt % 2] && event_delay[attempt % 2] != delay)
        fail($sformatf("pass-done event moved from %0d to %0d edges after the last drain beat", event_delay[attempt % 2], delay));
      event_delay[attempt % 2] = delay;
      event_delay_known[attempt % 2] = 1'b1;
    end
    note($sformatf("IRQ_STATUS is set %0d or %0d edges after the last drain beat", event_delay[0], event_delay[1]));
    clear_interrupts();
  endtask

  // RANDOM TRAFFIC AND MODEL VECTORS
  task automatic replay_vectors();
    int beats;
    int passes;
    for (int i = 0; i < 4096; i++)
      file_beats[i] = '1;
    $readmemh("tests/cases/model_beats.hex", file_beats);
    $readmemh("tests/cases/model_shift.hex", file_shift);
    $readmemh("tests/cases/model_drain.hex", file_drain);
    $readmemh("tests/cases/model_sums.hex", file_sums);
    beats = 0;
    passes = 0;
    while (passes < 3 && beats < 4096) begin
      // A file packed for another lane count stops here, at its padding or at the fill after it.
      if (file_beats[beats][BEAT_BITS-1:BEAT_USED] !== '0) begin
        fail($sformatf("vector beat %0d is missing or has bits set above bit %0d", beats, LAST_BIT));
        return;
      end
      if (beat_last(file_beats[beats]))
        passes++;
      beats++;
    end
    note($sformatf("replaying %0d beats of the reference model", beats));
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    replay_pass = 0;
    replay_close = 0;
    replay_active = 1'b1;
    beats = 0;
    for (int p = 0; p < 3; p++) begin
      if ($isunknown(file_shift[p]) || file_shift[p] > 15)
        fail("vector shift file unreadable");
      do begin
        stage(file_beats[beats], 0);
        beats++;
      end while (!beat_last(file_beats[beats - 1]));
      launch(int'(file_shift[p][3:0]));
      wait_pass_done();
      csr_expect(ADDR_CHECK_LO, file_sums[9*p][31:0]);
      csr_expect(ADDR_CHECK_HI, file_sums[9*p][63:32]);
      csr_expect(ADDR_DRAIN_LO, file_sums[9*p][31:0]);
      csr_expect(ADDR_DRAIN_HI, file_sums[9*p][63:32]);
      for (int c = 0; c < 8; c++) begin
        csr_expect(ADDR_CAMERA + 12'(8*c), file_sums[9*p + 1 + c][31:0]);
        csr_expect(ADDR_CAMERA + 12'(8*c + 4), file_sums[9*p + 1 + c][63:32]);
      end
    end
    if (replay_pass != 3)
      fail("not every vector pass was drained");
    replay_active = 1'b0;
  endtask

  task automatic test_random();
    int length;
    int index_mode;
    int mask_mode;
    int shift;
    logic [9:0] base;
    replay_vectors();
    for (int p = 0; p < 30; p++) begin
      length = chance(20) ? random_range(1, 4) : random_range(20, 260);
      index_mode = random_range(0, 4);
      mask_mode = random_range(0, 3);
      base = random32();
      for (int i = 0; i < length; i++)
        stage(random_beat(chance(80) ? index_mode : 0, chance(90) ? mask_mode : 1, i == length - 1, base),
              chance(85) ? 0 : random_range(1, 6));
      shift = chance(70) ? -2 : (chance(50) ? -1 : random_range(0, 15));
      if (shift != -1)
        wait_pass_done();
      drain_mode = chance(50) ? 0 : random_range(0, 1) * 2 + 1;
      drain_percent = random_range(10, 90);
      launch(shift);
      if (chance(60)) begin
        wait_pass_done();
        check_pass_registers();
      end
    end
    wait_pass_done();
    check_pass_registers();
    check_camera_registers();
  endtask

  // FORWARDING
  // count lanes on the bank, the others on other banks with at most two a bank
  function automatic index_t bank_limit_index(input int bank, input int count);
    index_t index;
    int lane_bank [LANES];
    int used [8];
    int other;
    int swap;
    int held;
    for (int b = 0; b < 8; b++)
      used[b] = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = bank;
      if (l >= count) begin
        do
          other = random_range(0, 7);
        while (other == bank || used[other] == 2);
        used[other]++;
        lane_bank[l] = other;
      end
    end
    for (int l = LANES - 1; l > 0; l--) begin
      swap = random_range(0, l);
      held = lane_bank[l];
      lane_bank[l] = lane_bank[swap];
      lane_bank[swap] = held;
    end
    for (int l = 0; l < LANES; l++)
      index[10*l +: 10] = {7'(random32()), 3'(lane_bank[l])};
    return index;
  endfunction

  task automatic test_forward();
    logic [6:0] row;
    logic [6:0] rows [4];
    logic [9:0] tile_cell;
    index_t index;
    weight_t weight;
    csr_write(ADDR_IRQ_ENABLE, 32'h1);

    // one lane a beat: a row comes back after d pops, with other rows of the bank,
    // idle cycles or other banks in between
    for (int variant = 0; variant < 3; variant++)
      for (int d = 1; d <= 4; d++) begin
        for (int b = 0; b < 8; b++) begin
          row = random32();
          for (int hit = 0; hit < 6; hit++) begin
            stage(exact_beat(small_feature(), first_lane_index({row, 3'(b)}), mask_t'(1), random32(), 1'b0),
                  (variant == 1 && hit > 0) ? d - 1 : 0);
            if (variant != 1 && hit < 5)
              for (int f = 1; f < d; f++) begin
                if (variant == 0)
                  tile_cell = {row + 7'(f), 3'(b)};
                else
                  tile_cell = {7'(random32()), 3'(b + random_range(1, 7))};
                stage(exact_beat(small_feature(), first_lane_index(tile_cell), mask_t'(1), random32(), 1'b0), 0);
              end
          end
        end
        close_stage();
        run_pass(-2);
        check_pass_registers();
      end

    note("every lane into one bank, repeating every d lanes, back to back and with gaps");
    for (int d = 1; d <= 4; d++)
      for (int bubbles = 0; bubbles < 2; bubbles++) begin
        for (int b = 0; b < 8; b++)
          for (int n = 0; n < 3; n++) begin
            for (int r = 0; r < 4; r++)
              rows[r] = random32();
            for (int l = 0; l < LANES; l++)
              index[10*l +: 10] = {rows[l % d], 3'(b)};
            stage(exact_beat(small_feature(3), index, '1, random32(), 1'b0), bubbles ? random_range(0, 6) : 0);
          end
        close_stage();
        run_pass(-2);
        check_pass_registers();
      end

    note("every lane on one cell");
    for (int variant = 0; variant < 3; variant++) begin
      tile_cell = random32();
      for (int n = 0; n < 10; n++) begin
        for (int l = 0; l < LANES; l++)
          weight[8*l +: 8] = variant == 0 ? 8'd16 : random_weight();
        stage(exact_beat(variant == 0 ? small_feature(1) : random32(), same_index(tile_cell), '1, random32(), n == 9, weight),
              variant == 2 ? random_range(0, 3) : 0);
      end
      run_pass(-2);
      check_pass_registers();
    end

    note("interleaved rows in random traffic");
    for (int p = 0; p < 6; p++) begin
      tile_cell = random32();
      drain_mode = p % 2;
      for (int i = 0; i < 200; i++)
        stage(random_beat(1 + (p % 4), chance(80) ? 0 : 1, i == 199, tile_cell), chance(90) ? 0 : random_range(1, 4));
      run_pass(-2);
      check_pass_registers();
    end
    drain_mode = 0;

    note("each bank queue held full, by every lane and then by one or two lanes a beat");
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 100; i++)
        stage(exact_beat(small_feature(), bank_limit_index(b, LANES), '1, random32(), 1'b0), 0);
      for (int i = 0; i < 150; i++)
        stage(exact_beat(small_feature(), bank_limit_index(b, chance(70) ? 2 : 1), '1, random32(), i == 149), 0);
      run_pass(-2);
      check_pass_registers();
    end
  endtask

  // PASS BOUNDARIES
  task automatic test_passes();
    int gaps [8] = '{0, 1, 2, 3, 5, 12, 20, 40};
    index_t index;
    csr_write(ADDR_IRQ_ENABLE, 32'h1);

    note("one-beat passes after an idle gap");
    foreach (gaps[g]) begin
      wait_pass_done();
      wait_edges(gaps[g]);
      stage(small_beat(0, 1, 1'b1), 0);
      launch(-1);
    end
    wait_pass_done();
    check_pass_registers();

    note("one-beat passes queued behind each other, so up_valid stays high across up_last");
    for (int n = 0; n < 6; n++)
      stage(small_beat(chance(50) ? 2 : 0, n % 3, 1'b1), 0);
    launch(-1);
    wait_pass_done();

    note("last beat with an empty mask");
    for (int variant = 0; variant < 4; variant++) begin
      for (int i = 0; i < 30 * (variant % 2); i++)
        stage(small_beat(0, 1, 1'b0), 0);
      if (variant >= 2)
        for (int i = 0; i < 5; i++)
          stage(small_beat(0, 3, 1'b0), 0);
      stage(small_beat(0, 3, 1'b1), variant == 3 ? 15 : 0);
      run_pass(-1);
      check_pass_registers();
    end

    note("last lanes granted into empty queues, one bank per lane and all in one bank");
    for (int variant = 0; variant < 2; variant++) begin
      for (int i = 0; i < 20; i++)
        stage(small_beat(0, 0, 1'b0), 0);
      for (int l = 0; l < LANES; l++)
        index[10*l +: 10] = variant == 0 ? {7'(random32()), 3'(l)} : {7'(random32()), 3'd5};
      stage(exact_beat(small_feature(), index, '1, random32(), 1'b1), 40);
      run_pass(-1);
      check_pass_registers();
    end

    note("passes of many lengths back to back, with up_valid held high and random drain stalls");
    drain_mode = 1;
    drain_percent = 40;
    for (int p = 0; p < 8; p++) begin
      for (int i = 0, n = random_range(1, 40); i < n; i++)
        stage(small_beat(random_range(0, 4), random_range(0, 3), i == n - 1, random32()), 0);
      launch(-1);
    end
    wait_pass_done();
    check_pass_registers();
    drain_mode = 0;
  endtask

  // DRAIN
  task automatic stage_cell_value(input logic [9:0] tile_cell, input int target [4]);
    int rest [4];
    int step [4];
    logic [31:0] feature;
    logic [15:0] products;
    bit big;
    rest = target;
    for (int guard = 0; guard < 40; guard++) begin
      big = 1'b0;
      for (int k = 0; k < 4; k++) begin
        step[k] = 0;
        if (rest[k] > 127 || rest[k] < -128) begin
          step[k] = (rest[k] > 0 ? rest[k] + 8*LANES : rest[k] - 8*LANES) / (16*LANES);
          if (step[k] > 127)
            step[k] = 127;
          if (step[k] < -128)
            step[k] = -128;
          big = 1'b1;
        end
        feature[8*k +: 8] = step[k][7:0];
      end
      if (!big)
        break;
      stage(exact_beat(feature, same_index(tile_cell), '1, random32(), 1'b0, {LANES{8'd255}}), 0);
      for (int k = 0; k < 4; k++) begin
        products = product(feature[8*k +: 8], 8'd255);
        rest[k] = rest[k] - LANES * int'($signed(products));
      end
    end
    for (int k = 0; k < 4; k++)
      feature[8*k +: 8] = rest[k][7:0];
    stage(exact_beat(feature, first_lane_index(tile_cell), mask_t'(1), random32(), 1'b0), 0);
  endtask

  task automatic stage_shift_corners(input int s);
    int base;
    int values [$];
    int chunk [4];
    int t;
    int multiples [10] = '{1, 3, 5, -1, -3, -5, 255, 257, -255, -257};
    values = '{0, 1, -1, 32767, -32768, 200, -200};
    if (s > 0)
      foreach (multiples[m]) begin
        t = multiples[m] * (1 << (s - 1));
        for (int e = -1; e <= 1; e++)
          if (t + e <= 32767 && t + e >= -32768)
            values.push_back(t + e);
      end
    for (int e = -1; e <= 1; e++) begin
      t = 127 * (1 << s) + e;
      if (t <= 32767) values.push_back(t);
      t = 255 * (1 << s) / 2 + e;
      if (t <= 32767) values.push_back(t);
      t = -128 * (1 << s) + e;
      if (t >= -32768) values.push_back(t);
      t = -257 * (1 << s) / 2 + e;
      if (t >= -32768) values.push_back(t);
      t = -129 * (1 << s) + e;
      if (t >= -32768) values.push_back(t);
    end
    base = random_range(0, 1023);
    for (int i = 0; i < values.size(); i += 4) begin
      for (int k = 0; k < 4; k++)
        chunk[k] = (i + k < values.size()) ? values[i + k] : 0;
      stage_cell_value(10'(base + 13 * i), chunk);
    end
  endtask

  // Each value holds the round bit and a single sticky bit below it, over a quotient of
  // either parity. Channel k of the i-th cell of a bank takes case (i + k) mod cases, so
  // every bank and channel meets every case.
  task automatic stage_sticky_cells(input int s);
    int cases;
    int base_row;
    int target [4];
    int which;
    int rest;
    int low;
    int high;
    int quotient;
    cases = 2 * (s - 1);
    base_row = random_range(0, 127);
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < cases; i++) begin
        for (int k = 0; k < 4; k++) begin
          which = (i + k) % cases;
          rest = (1 << (s - 1)) + (1 << (which / 2));
          high = (32767 - rest) >> s;
          low = -((32768 + rest) >> s);
          if (high > 126)
            high = 126;
          if (low < -128)
            low = -128;
          quotient = random_range(low, high);
          if (quotient[0] != which[0])
            quotient = quotient < high ? quotient + 1 : quotient - 1;
          target[k] = quotient * (1 << s) + rest;
        end
        stage_cell_value({7'(base_row + i), 3'(b)}, target);
      end
  endtask

  task automatic test_drain();
    int modes [4] = '{0, 1, 3, 1};
    int percents [4] = '{100, 50, 50, 10};
    int full_rate;
    logic [31:0] data;
    csr_write(ADDR_IRQ_ENABLE, 32'h1);

    note("dr_ready held high: 128 beats in 128 consecutive cycles");
    full_rate = drain_full_rate;
    drain_mode = 0;
    for (int i = 0; i < 200; i++)
      stage(random_beat(0, 0, i == 199), 0);
    run_pass(-2);
    if (drain_full_rate != full_rate + 1 || drain_last_edge - drain_first_edge != ROWS - 1)
      fail($sformatf("drain with dr_ready high took %0d cycles", drain_last_edge - drain_first_edge + 1));
    check_pass_registers();

    note("random, alternating and sparse dr_ready");
    foreach (modes[m]) begin
      drain_mode = modes[m];
      drain_percent = percents[m];
      for (int i = 0; i < 150; i++)
        stage(random_beat(0, 1, i == 149), 0);
      run_pass(-2);
      check_pass_registers();
    end

    note("STATUS while a pass is open, while the drain is stalled, and when idle");
    drain_mode = 2;
    stage(small_beat(0, 0, 1'b0), 0);
    launch(0);
    wait_edges(20);
    csr_expect(ADDR_STATUS, 32'h1, 32'h7);
    stage(small_beat(0, 0, 1'b1), 0);
    launch(-1);
    while (pass_state != PASS_CLOSED)
      @(negedge clk);
    wait_edges(80);
    if (dr_valid !== 1'b1)
      fail("no drain beat offered while dr_ready is low");
    csr_expect(ADDR_STATUS, 32'h3, 32'h7);
    drain_mode = 0;
    wait_pass_done();
    csr_expect(ADDR_STATUS, 32'h0, 32'h7);

    note("CTRL.SHIFT written while a drain runs applies to the next drain only");
    drain_mode = 1;
    drain_percent = 30;
    for (int i = 0; i < 100; i++)
      stage(random_beat(0, 0, i == 99), 0);
    launch(4);
    wait_drain_start();
    csr_write(ADDR_CTRL, 32'h9, 4'b0001);
    wait_pass_done();
    for (int i = 0; i < 100; i++)
      stage(random_beat(0, 0, i == 99), 0);
    run_pass(-1);
    check_pass_registers();

    note("every shift with rounding ties and saturation");
    for (int s = 0; s < 16; s++) begin
      drain_mode = s % 4 == 3 ? 1 : 0;
      stage_shift_corners(s);
      close_stage();
      run_pass(s);
      check_pass_registers();
    end
    drain_mode = 0;

    note("round bit with one sticky bit at every position, in every bank and channel");
    for (int s = 2; s < 16; s++) begin
      stage_sticky_cells(s);
      close_stage();
      run_pass(s);
      check_pass_registers();
    end
  endtask

  // CHECKSUM AND ERROR INJECTION
  task automatic test_checksum();
    int count;
    int tile_cell;
    index_t index;
    mask_t mask;
    logic [31:0] feature;
    logic [63:0] clean;
    logic [31:0] word;
    logic [63:0] check_total;
    int applied;
    logic [3:0] shift_now;

    note("totals read after the interrupt while the next pass is taken");
    csr_write(ADDR_IRQ_ENABLE, 32'h3);
    for (int it = 0; it < 3; it++) begin
      wait_pass_done();
      clear_interrupts();
      for (int i = 0; i < 120; i++)
        stage(random_beat(it, chance(70) ? 0 : 1, i == 119), 0);
      launch(-2);
      count = passes_compared;
      for (int i = 0; i < 500; i++)
        stage(random_beat(0, 0, i == 499), 0);
      launch(-1);
      wait_irq(1'b1, 3000);
      while (pass_state == PASS_CLOSED)
        @(negedge clk);
      if (passes_compared != count + 1)
        fail("irq rose before the pass was compared");
      csr_expect(ADDR_PASS_COUNT, sh_pass_count);
      csr_expect(ADDR_CHECK_LO, sh_check_total[31:0]);
      csr_expect(ADDR_CHECK_HI, sh_check_total[63:32]);
      csr_expect(ADDR_DRAIN_LO, sh_drain_sum[31:0]);
      csr_expect(ADDR_DRAIN_HI, sh_drain_sum[63:32]);
      check_camera_registers();
      csr_expect(ADDR_IRQ_STATUS, 32'h2);
      if (passes_compared != count + 1 || pass_state != PASS_OPEN)
        fail("bench timing: the next pass ended before the totals were read");
      csr_write(ADDR_IRQ_STATUS, 32'h2);
      wait_edges(8);
      if (irq !== 1'b0)
        fail("irq still high after IRQ_STATUS was cleared");
      wait_pass_done();
      check_pass_registers();
    end

    note("sums that wrap in every channel");
    for (int i = 0; i < 200; i++)
      stage(make_beat(chance(50) ? 32'h7F7F7F7F : 32'h80808080, {LANES{8'd255}}, {LANES{10'(random32())}}, '1, 3'(i % 8), i == 199), 0);
    run_pass(-2);
    check_pass_registers();
    check_camera_registers();

    note("a request waits for the first beat with lanes and hits its lowest lane");
    clear_interrupts();
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    csr_write(ADDR_CTRL, 32'h0, 4'b0001);
    applied = injections_applied;
    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
    wait_edges(SETTLE);
    csr_expect(ADDR_CTRL, 32'h100);
    for (int i = 0; i < 3; i++)
      stage(small_beat(0, 3, 1'b0), 0);
    tile_cell = random_range(0, 1023);
    for (int l = 0; l < LANES; l++)
      index[10*l +: 10] = l == 3 ? 10'(tile_cell) : 10'(tile_cell + 1 + l);
    mask = ~mask_t'(7);
    mask[LANES-2] = 1'b0;
    feature = small_feature();
    stage(exact_beat(feature, index, mask, 3'd2, 1'b0), 0);
    for (int i = 0; i < 20; i++)
      stage(exact_beat(small_feature(), same_index(10'(tile_cell + 100 + i)), '1, random32(), i == 19), 0);
    run_pass(-1);
    if (injections_applied != applied + 1 || last_inject_cell != tile_cell)
      fail($sformatf("corruption expected in cell %0d, model applied it to %0d", tile_cell, last_inject_cell));
    word = drained_word[tile_cell];
    for (int k = 0; k < 4; k++) begin
      if (k == 0 && int'($signed(word[7:0])) - int'($signed(feature[7:0])) != (feature[0] ? -1 : 1))
        fail($sformatf("injected cell drained %0d in channel 0, expected %0d +/- 1", $signed(word[7:0]), $signed(feature[7:0])));
      if (k != 0 && word[8*k +: 8] !== feature[8*k +: 8])
        fail("injection changed a channel other than 0");
    end
    csr_expect(ADDR_STATUS, 32'h8, 32'h8);
    csr_expect(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_CTRL, 32'h0);
    wait_irq(1'b1);
    csr_read(ADDR_CHECK_LO, word);
    check_total[31:0] = word;
    csr_read(ADDR_DRAIN_LO, word);
    if (word[31:16] !== check_total[31:16] || word[15:0] - check_total[15:0] !== (feature[0] ? 16'hFFFF : 16'h0001))
      fail("DRAIN_SUM does not differ from CHECK_TOTAL by the injected step");

    note("the flag is sticky over a good pass until it is cleared");
    for (int i = 0; i < 30; i++)
      stage(small_beat(0, 1, i == 29), 0);
    run_pass(-1);
    csr_expect(ADDR_STATUS, 32'h8, 32'h8);
    csr_expect(ADDR_IRQ_STATUS, 32'h1, 32'h1);
    if (irq !== 1'b1)
      fail("irq fell without the mismatch being cleared");
    csr_write(ADDR_STATUS, 32'h8);
    csr_expect(ADDR_STATUS, 32'h0, 32'h8);
    if (irq !== 1'b1)
      fail("clearing STATUS.MISMATCH cleared the interrupt");
    csr_write(ADDR_IRQ_STATUS, 32'h1);
    wait_edges(8);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS.MISMATCH was cleared");

    note("a second request while one is pending is merged with it");
    applied = injections_applied;
    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
    for (int i = 0; i < 30; i++)
      stage(small_beat(0, 1, i == 29), 0);
    run_pass(-1);
    if (injections_applied != applied + 1)
      fail("merged requests did not give exactly one corruption");
    check_pass_registers();
    clear_interrupts();

    note("requests while beats stream, also in the cycle a beat is taken");
    for (int it = 0; it < 10; it++) begin
      for (int i = 0; i < 80; i++)
        stage(small_beat(0, chance(80) ? 0 : 3, i == 79), 0);
      launch(-1);
      wait_edges(random_range(4, 30));
      axi_wait_edge();
      begin
        logic [1:0] resp;
        bit done;
        axi_write(ADDR_CTRL, 32'h100, 4'b0010, random_range(0, 2), 0, 0, resp, done);
      end
      wait_pass_done();
      check_pass_registers();
      clear_interrupts();
    end
    note($sformatf("%0d requests met a beat in the same cycle", cov_inject_either));
  endtask

  task automatic collide_w1c(input int which);
    longint target;
    longint last_drain;
    longint event_edge;
    int hits;
    int offsets [3] = '{-2, 0, 2};
    logic [1:0] resp;
    bit done;
    bit expected;
    hits = 0;
    for (int parity = 0; parity < 2; parity++)
      foreach (offsets[o]) begin
        wait_pass_done();
        clear_interrupts();
        csr_write(ADDR_IRQ_ENABLE, which == 0 ? 32'h2 : 32'h1);
        if (which != 0)
          csr_write(ADDR_CTRL, 32'h100, 4'b0010);
        wait_edges(SETTLE);
        irq_rise_edge = -1;
        placed_pass(parity, last_drain);
        event_edge = last_drain + event_delay[parity];
        target = event_edge + offsets[o];
        wait_until_edge(target - write_latency);
        if (axi_clk !== 1'b0)
          fail("bench timing: write not placed before an axi_clk edge");
        if (which == 2)
          axi_write(ADDR_STATUS, 32'h8, 4'h1, 0, 0, 0, resp, done);
        else
          axi_write(ADDR_IRQ_STATUS, which == 0 ? 32'h2 : 32'h1, 4'h1, 0, 0, 0, resp, done);
        wait_pass_done();
        wait_edges(8);
        if (last_write_edge != target)
          fail($sformatf("bench timing: write landed at edge %0d, wanted %0d", last_write_edge, target));
        if (irq_rise_edge - 4 != event_edge && !(offsets[o] == 0 && irq_rise_edge < 0))
          fail($sformatf("event edge moved: irq rose at %0d, event expected at %0d", irq_rise_edge, event_edge));
        expected = last_write_edge <= event_edge;
        if (last_write_edge == event_edge)
          hits++;
        if (which == 2)
          csr_expect(ADDR_STATUS, {28'b0, expected, 3'b0}, 32'h8);
        else
          csr_expect(ADDR_IRQ_STATUS, which == 0 ? {30'b0, expected, 1'b0} : {31'b0, expected}, which == 0 ? 32'h2 : 32'h1);
      end
    if (hits < 2)
      fail($sformatf("W1C write met the event at the same edge only %0d times", hits));
    note($sformatf("W1C write met event %0d at the same edge %0d times", which, hits));
    clear_interrupts();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] old;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit done;
    bit read_done;
    logic [11:0] unmapped [12] = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
                                   12'h080, 12'h084, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [14] = '{ADDR_ID, ADDR_PASS_COUNT, ADDR_CHECK_LO, ADDR_CHECK_HI, ADDR_DRAIN_LO, ADDR_DRAIN_HI,
                                    12'h040, 12'h044, 12'h050, 12'h054, 12'h068, 12'h06C, 12'h078, 12'h07C};
    int same_edge;

    note("every register at its reset value");
    csr_expect(ADDR_ID, ID_VALUE);
    csr_expect(ADDR_CTRL, 32'h0);
    csr_expect(ADDR_STATUS, 32'h0);
    csr_expect(ADDR_IRQ_STATUS, 32'h0);
    csr_expect(ADDR_IRQ_ENABLE, 32'h0);
    csr_expect(ADDR_PASS_COUNT, 32'h0);
    for (int a = ADDR_CHECK_LO; a <= ADDR_DRAIN_HI; a += 4)
      csr_expect(12'(a), 32'h0);
    for (int a = 0; a < 16; a++)
      csr_expect(ADDR_CAMERA + 12'(4*a), 32'h0);

    note("AW and W in either order or together, with back-pressure on B and R");
    for (int order = 0; order < 3; order++)
      for (int gap = 0; gap < 3; gap++)
        for (int stall = 0; stall < 4; stall++) begin
          data = random32();
          axi_wait_edge();
          axi_write(ADDR_IRQ_ENABLE, data, 4'hF, order, gap, stall, resp, done);
          if (!done || resp !== OKAY)
            fail("write to IRQ_ENABLE failed");
          axi_read(ADDR_IRQ_ENABLE, (stall + gap) % 4, old, read_resp, read_done);
          if (!read_done || old !== {30'b0, data[1:0]})
            fail($sformatf("IRQ_ENABLE reads 0x%08h after writing 0x%08h", old, data));
          axi_write(ADDR_CTRL, data & 32'hFFFF_FEFF, 4'hF, 2 - order, stall, gap, resp, done);
          axi_read(ADDR_CTRL, stall, old, read_resp, read_done);
          if (old !== {28'b0, data[3:0]})
            fail($sformatf("CTRL reads 0x%08h after writing 0x%08h", old, data & 32'hFFFF_FEFF));
        end

    note("a read and a write taken at one edge");
    same_edge = cov_read_write_edge;
    for (int n = 0; n < 12; n++) begin
      csr_read(ADDR_IRQ_ENABLE, old);
      repeat (n % 3) axi_wait_edge();
      data = random32();
      fork
        axi_write(ADDR_IRQ_ENABLE, data, 4'hF, n % 3, 0, 0, resp, done);
        begin
          repeat (n / 6) axi_wait_edge();
          axi_read(ADDR_IRQ_ENABLE, 0, old, read_resp, read_done);
        end
      join
    end
    if (cov_read_write_edge == same_edge)
      fail("no read and write were taken at the same edge");

    note("byte strobes");
    csr_write(ADDR_CTRL, 32'h5, 4'hF);
    csr_write(ADDR_CTRL, 32'h10A, 4'h0);
    csr_expect(ADDR_CTRL, 32'h5);
    csr_write(ADDR_CTRL, 32'hFFFF_FE0A, 4'h1);
    csr_expect(ADDR_CTRL, 32'hA);
    csr_write(ADDR_CTRL, 32'h0, 4'h1);
    csr_write(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
    csr_write(ADDR_IRQ_ENABLE, 32'h3, 4'hE);
    csr_expect(ADDR_IRQ_ENABLE, 32'h0);
    csr_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
    csr_expect(ADDR_IRQ_ENABLE, 32'h3);
    csr_write(ADDR_CTRL, 32'h1FF, 4'hE);
    wait_edges(SETTLE);
    csr_expect(ADDR_CTRL, 32'h100);
    for (int i = 0; i < 10; i++)
      stage(small_beat(0, 1, i == 9), 0);
    run_pass(-1);
    wait_irq(1'b1);
    csr_expect(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_STATUS, 32'h8);
    csr_write(ADDR_IRQ_STATUS, 32'h3, 4'hE);
    csr_write(ADDR_STATUS, 32'h8, 4'hE);
    csr_expect(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_STATUS, 32'h8);
    csr_write(ADDR_IRQ_STATUS, 32'h2, 4'h1);
    csr_expect(ADDR_IRQ_STATUS, 32'h1);
    csr_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'h1);
    csr_expect(ADDR_STATUS, 32'h0);
    csr_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF);
    csr_expect(ADDR_IRQ_STATUS, 32'h0);

    note("unmapped addresses answer SLVERR and change nothing");
    csr_write(ADDR_IRQ_ENABLE, 32'h2);
    csr_write(ADDR_CTRL, 32'h7, 4'h1);
    for (int n = 0; n < 18; n++) begin
      logic [11:0] addr;
      addr = n < 12 ? unmapped[n] : 12'(random32());
      addr[1:0] = 2'b00;
      if (register_mapped(addr))
        addr = 12'hF00;
      axi_wait_edge();
      axi_read(addr, n % 2, data, read_resp, read_done);
      if (read_resp !== SLVERR || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h gave resp %0d data 0x%08h", addr, read_resp, data));
      axi_write(addr, 32'hFFFF_FFFF, 4'hF, n % 3, 0, n % 2, resp, done);
      if (resp !== SLVERR)
        fail($sformatf("write to unmapped 0x%03h gave resp %0d", addr, resp));
    end
    check_all_registers();
    csr_expect(ADDR_CTRL, 32'h7);
    csr_expect(ADDR_IRQ_ENABLE, 32'h2);

    note("writes to read-only registers are answered OKAY and change nothing");
    foreach (read_only[r]) begin
      axi_wait_edge();
      axi_write(read_only[r], 32'hFFFF_FFFF, 4'hF, r % 3, 0, 0, resp, done);
      if (resp !== OKAY)
        fail($sformatf("write to read-only 0x%03h gave resp %0d", read_only[r], resp));
    end
    csr_write(ADDR_STATUS, 32'h7);
    csr_expect(ADDR_STATUS, 32'h0);
    csr_write(ADDR_CTRL, 32'hFFFF_FEFF);
    csr_expect(ADDR_CTRL, 32'hF);
    csr_write(ADDR_CTRL, 32'h0);
    check_all_registers();

    note("W1C and a new event at the same edge leave the bit set");
    measure_write_latency();
    measure_write_latency();
    calibrate_events();
    for (int which = 0; which < 3; which++)
      collide_w1c(which);
  endtask

  // RESETS
  task automatic expect_reset_values(input bit core, input bit axi);
    csr_expect(ADDR_ID, ID_VALUE);
    if (axi) begin
      csr_expect(ADDR_CTRL, 32'h0, core ? 32'hFFFF_FFFF : 32'hFFFF_FEFF);
      csr_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFF8);
      csr_expect(ADDR_IRQ_STATUS, 32'h0);
      csr_expect(ADDR_IRQ_ENABLE, 32'h0);
      if (irq !== 1'b0)
        fail("irq high after the AXI reset");
    end
    if (core) begin
      csr_expect(ADDR_CTRL, 32'h0, 32'h100);
      csr_expect(ADDR_PASS_COUNT, 32'h0);
      for (int a = ADDR_CHECK_LO; a <= ADDR_DRAIN_HI; a += 4)
        csr_expect(12'(a), 32'h0);
      for (int a = 0; a < 16; a++)
        csr_expect(ADDR_CAMERA + 12'(4*a), 32'h0);
    end
  endtask

  task automatic pass_with_injection();
    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
    for (int i = 0; i < 20; i++)
      stage(small_beat(0, 1, i == 19), 0);
    run_pass(-1);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    longint release_edge;
    longint entry;
    longint pin_edge;
    longint write_edge;
    longint last_drain;
    int parity;
    logic [1:0] resp;
    bit done;
    bit expected_known;
    bit expected;

    note("CSRs written, then the core reset alone at its minimum length");
    csr_write(ADDR_IRQ_ENABLE, 32'h3);
    csr_write(ADDR_CTRL, 32'h3, 4'h1);
    pass_with_injection();
    wait_irq(1'b1);
    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
    wait_edges(SETTLE);
    csr_expect(ADDR_CTRL, 32'h103);
    csr_expect(ADDR_PASS_COUNT, 32'h1);
    core_reset_pulse(4);

    note("a pass offered from the first cycle after the reset ends, and a read in that cycle");
    for (int i = 0; i < 20; i++)
      stage(small_beat(0, 1, 1'b0), 0);
    launch(-1);
    while (core_sync2 !== 1'b1)
      @(negedge clk);
    release_edge = edge_count;
    while (axi_clk !== 1'b0)
      @(negedge clk);
    if (edge_count - release_edge > 1)
      fail("bench timing: read not offered in the first cycle after the core reset");
    axi_read(ADDR_STATUS, 0, data, resp, done);
    wait_edges(40);
    csr_expect(ADDR_STATUS, 32'h4, 32'h4);
    wait_core_ready();
    wait_edges(SETTLE);
    csr_expect(ADDR_CTRL, 32'h3);
    csr_expect(ADDR_IRQ_ENABLE, 32'h3);
    csr_expect(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_STATUS, 32'h8, 32'h8);
    if (irq !== 1'b1)
      fail("irq lost over the core reset");
    expect_reset_values(1'b1, 1'b0);
    stage(small_beat(0, 1, 1'b1), 0);
    launch(-1);
    wait_pass_done();
    check_pass_registers();
    clear_interrupts();
    if (cov_first_up == 0)
      fail("no beat offered in the first cycle after the core reset");

    note("core reset while the drain output is backed up");
    drain_mode = 2;
    for (int i = 0; i < 100; i++)
      stage(random_beat(0, 0, i == 99), 0);
    launch(-2);
    while (pass_state != PASS_CLOSED)
      @(negedge clk);
    wait_edges(60);
    if (dr_valid !== 1'b1)
      fail("drain output not backed up");
    csr_expect(ADDR_STATUS, 32'h3, 32'h3);
    core_reset_pulse(4);
    drain_mode = 0;
    wait_core_ready();
    wait_edges(40);
    if (dr_valid !== 1'b0)
      fail("dr_valid high after the core reset");
    expect_reset_values(1'b1, 1'b0);
    for (int i = 0; i < 50; i++)
      stage(small_beat(0, 1, i == 49), 0);
    run_pass(0);
    check_pass_registers();

    note("reset asserted at an edge where a beat is taken, and where a drain beat is taken");
    for (int i = 0; i < 300; i++)
      stage(small_beat(0, 1, i == 299), 0);
    launch(-1);
    wait_edges(30);
    while (!(up_valid && up_ready))
      @(negedge clk);
    core_reset_pulse(4);
    wait_pass_done();
    check_pass_registers();
    for (int i = 0; i < 100; i++)
      stage(small_beat(0, 1, i == 99), 0);
    launch(-1);
    wait_drain_start();
    wait_edges(30);
    while (!(dr_valid && dr_ready))
      @(negedge clk);
    core_reset_pulse(4);
    wait_core_ready();
    if (cov_reset_up == 0 || cov_reset_dr == 0)
      fail("core reset not asserted during a handshake on both interfaces");

    note("resets of random length in random traffic");
    for (int it = 0; it < 6; it++) begin
      drain_mode = chance(50) ? 0 : random_range(0, 1) * 2 + 1;
      for (int i = 0, n = random_range(50, 300); i < n; i++)
        stage(random_beat(random_range(0, 4), random_range(0, 2), i == n - 1, random32()), chance(90) ? 0 : 3);
      launch(-1);
      wait_edges(random_range(10, 500));
      core_reset_pulse(random_range(4, 9));
      wait_pass_done();
      check_pass_registers();
    end
    drain_mode = 0;
    check_all_registers();

    note("a reset in each cycle around the compare and its pass-done event");
    measure_write_latency();
    calibrate_events();
    csr_write(ADDR_IRQ_ENABLE, 32'h0);
    for (int offset = -8; offset <= 4; offset++) begin
      wait_pass_done();
      clear_interrupts();
      wait_edges(8);
      placed_pass((offset + 100) % 2, last_drain);
      parity = int'(last_drain % 2);
      entry = last_drain + event_delay[parity] + offset;
      if (offset == -8)
        entry = last_drain - ROWS + 2;
      wait_until_edge(entry - 2);
      core_reset_pulse(4);
      drain_mode = 0;
      wait_core_ready();
      wait_edges(SETTLE);
      csr_read(ADDR_IRQ_STATUS, data);
      note($sformatf("core reset from edge %0d, event due at %0d: IRQ_STATUS 0x%0h", entry, last_drain + event_delay[parity], data));
      if (data[0] !== 1'b0)
        fail("mismatch reported after a core reset at the end of a good pass");
      if (entry <= last_drain - ROWS + 2 && data[1] !== 1'b0)
        fail("pass done reported although the reset came at the first drain beat");
      if (entry >= last_drain + event_delay[parity] && data[1] !== 1'b1)
        fail($sformatf("pass-done event lost although it reached IRQ_STATUS before the reset (offset %0d)", offset));
      csr_expect(ADDR_PASS_COUNT, 32'h0);
    end

    note("a reset in each cycle across the end of a drain, each followed by a checked pass");
    for (int offset = -12; offset <= event_delay[0] + 10 || offset <= event_delay[1] + 10; offset++) begin
      wait_pass_done();
      clear_interrupts();
      wait_edges(8);
      placed_pass((offset + 100) % 2, last_drain);
      entry = last_drain + offset;
      wait_until_edge(entry - 2);
      core_reset_pulse(4);
      wait_core_ready();
      for (int i = 0; i < 60; i++)
        stage(random_beat(0, chance(70) ? 0 : 1, i == 59), 0);
      run_pass(-2);
      check_pass_registers();
      check_camera_registers();
    end

    note("an injection request in each cycle around a core reset");
    for (int offset = -6; offset <= 9; offset++) begin
      wait_pass_done();
      clear_interrupts();
      pin_edge = edge_count + 40;
      entry = pin_edge + 2;
      write_edge = entry + offset;
      // the write can only land on an axi_clk edge
      if (write_edge % 2 != axi_parity) begin
        pin_edge++;
        entry++;
        write_edge++;
      end
      fork
        begin
          wait_until_edge(pin_edge);
          core_reset_pulse(4);
        end
        begin
          wait_until_edge(write_edge - write_latency);
          axi_write(ADDR_CTRL, 32'h100, 4'b0010, 0, 0, 0, resp, done);
        end
      join
      if (last_write_edge != write_edge)
        fail("bench timing: injection request landed off its edge");
      wait_core_ready();
      wait_edges(SETTLE);
      csr_read(ADDR_CTRL, data);
      note($sformatf("request at edge %0d, core reset from edge %0d to %0d, CTRL.INJECT %b afterwards", write_edge, entry,
                     core_release_edge, data[8]));
      if (write_edge < entry - 2 && data[8] !== 1'b0)
        fail("request before the core reset survived it");
      if (write_edge > entry + 8 && data[8] !== 1'b1)
        fail("request after the core reset was lost");
      for (int i = 0; i < 10; i++)
        stage(small_beat(0, 0, i == 9), 0);
      run_pass(-1);
      check_pass_registers();
    end
    clear_interrupts();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    longint last_drain;
    longint event_edge;
    longint pin_edge;
    int parity;
    int count;

    note("CSRs written, then the AXI reset alone at its minimum length");
    csr_write(ADDR_IRQ_ENABLE, 32'h3);
    csr_write(ADDR_CTRL, 32'hF, 4'h1);
    pass_with_injection();
    wait_irq(1'b1);
    csr_expect(ADDR_IRQ_STATUS, 32'h3);
    csr_expect(ADDR_STATUS, 32'h8);
    csr_expect(ADDR_CTRL, 32'hF);
    count = passes_compared;
    axi_wait_edge();
    axi_reset_pulse(4);
    wait_edges(12);
    expect_reset_values(1'b0, 1'b1);
    csr_expect(ADDR_PASS_COUNT, sh_pass_count);
    check_pass_registers();
    check_camera_registers();

    note("resets in the middle of AXI traffic while a long pass runs on");
    background_run = 1'b1;
    for (int i = 0; i < 600; i++)
      stage(small_beat(0, 1, i == 599), 0);
    launch(-1);
    for (int it = 0; it < 40 && (it < 10 || cov_reset_aw == 0 || cov_reset_w == 0 || cov_reset_ar == 0
                                 || cov_reset_b == 0 || cov_reset_r == 0); it++) begin
      wait_edges(random_range(20, 60) + it % 5);
      axi_reset_pulse(4 + (it % 3 == 2 ? random_range(1, 3) : 0));
    end
    background_stop();
    wait_pass_done();
    if (passes_compared != count + 1)
      fail("core pass did not complete across AXI resets");
    check_pass_registers();
    check_all_registers();
    if (cov_reset_aw == 0 || cov_reset_w == 0 || cov_reset_ar == 0 || cov_reset_b == 0 || cov_reset_r == 0)
      fail($sformatf("AXI reset not asserted during every handshake (aw %0d w %0d ar %0d b %0d r %0d)",
                     cov_reset_aw, cov_reset_w, cov_reset_ar, cov_reset_b, cov_reset_r));
    if (cov_first_axi == 0)
      fail("no AXI access offered in the first cycle after the AXI reset");

    note("a reset in each axi_clk cycle around the pass-done event");
    csr_write(ADDR_CTRL, 32'h0, 4'h1);
    calibrate_events();
    for (int p = 0; p < 2; p++)
      for (int offset = -16; offset <= 2; offset += 2) begin
        wait_pass_done();
        clear_interrupts();
        wait_edges(8);
        placed_pass(p, last_drain);
        event_edge = last_drain + event_delay[p];
        pin_edge = event_edge + offset;
        if (pin_edge % 2 != axi_parity)
          pin_edge--;
        wait_until_edge(pin_edge);
        axi_reset_pulse(4);
        wait_pass_done();
        wait_edges(8);
        csr_read(ADDR_IRQ_STATUS, data);
        if (data[1] !== (event_edge >= axi_release_edge))
          fail($sformatf("pass-done bit %b after an AXI reset from edge %0d to %0d with the event at edge %0d",
                         data[1], axi_entry_edge, axi_release_edge, event_edge));
        if (data[0] !== 1'b0)
          fail("mismatch reported after an AXI reset");
      end
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit quiet;
    for (int it = 0; it < 40 && (it < 12 || cov_reset_up == 0 || cov_reset_dr == 0 || cov_reset_aw == 0
                                 || cov_reset_w == 0 || cov_reset_ar == 0 || cov_reset_b == 0 || cov_reset_r == 0); it++) begin
      quiet = it % 3 == 0;
      drain_mode = random_range(0, 1);
      wait_pass_done();
      csr_write(ADDR_IRQ_ENABLE, random32());
      csr_write(ADDR_CTRL, 32'h0, 4'h1);
      if (!quiet)
        background_run = 1'b1;
      for (int i = 0, n = random_range(40, 300); i < n; i++)
        stage(small_beat(random_range(0, 4), random_range(0, 2), i == n - 1, random32()), 0);
      launch(-1);
      if (it % 2 == 1)
        wait_drain_start();
      wait_edges(random_range(5, 40) + it);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      if (quiet) begin
        up_queue.delete();
        up_gap_queue.delete();
      end
      fork
        begin
          repeat (4) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (4) axi_wait_edge();
          axi_rst_n = 1'b1;
        end
      join
      wait_core_ready();
      wait_edges(SETTLE);
      if (quiet) begin
        expect_reset_values(1'b1, 1'b1);
      end
      background_stop();
      wait_pass_done();
      check_all_registers();
      for (int i = 0; i < 30; i++)
        stage(small_beat(0, 1, i == 29), 0);
      run_pass(-1);
      check_pass_registers();
    end
    drain_mode = 0;
    if (cov_reset_up == 0 || cov_reset_dr == 0 || cov_reset_aw == 0 || cov_reset_w == 0 || cov_reset_ar == 0
        || cov_reset_b == 0 || cov_reset_r == 0)
      fail($sformatf("resets not asserted during every handshake (up %0d dr %0d aw %0d w %0d ar %0d b %0d r %0d)",
                     cov_reset_up, cov_reset_dr, cov_reset_aw, cov_reset_w, cov_reset_ar, cov_reset_b, cov_reset_r));
    if (cov_first_axi == 0 || cov_first_up == 0)
      fail("no access offered in the first cycle after the resets");
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    real figure;
    longint cycles;
    int measured;
    measured = 3;
    drain_mode = 0;
    csr_write(ADDR_IRQ_ENABLE, 32'h1);
    csr_write(ADDR_CTRL, 32'h6, 4'h1);
    pass_start_edges.delete();
    for (int p = 0; p < measured; p++)
      for (int i = 0; i < 2048; i++)
        stage(random_beat(0, 0, i == 2047), 0);
    stage(random_beat(0, 0, 1'b1), 0);
    launch(-1);
    wait_pass_done();
    if (pass_start_edges.size() != measured + 1)
      fail("workload passes not all seen");
    cycles = pass_start_edges[measured] - pass_start_edges[0];
    figure = real'(measured * 2048 * LANES) / real'(LANES * cycles);
    $display("workload: %0d contributions in %0d cycles", measured * 2048 * LANES, cycles);
    $display("FIGURE lane_throughput %0.4f", figure);
    check_pass_registers();
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    stimulus.reseed(seed);
    idle_stimulus.reseed(seed + 1000);
    ready_stimulus.reseed(seed + 2000);
    background_stimulus.reseed(seed + 3000);
    write_stimulus.reseed(seed + 4000);
    read_stimulus.reseed(seed + 5000);
    $display("run %s, seed %0d", test_name, seed);
    power_on();
    case (test_name)
      "random": test_random();
      "forward": test_forward();
      "passes": test_passes();
      "drain": test_drain();
      "checksum": test_checksum();
      "axi": test_axi();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "workload": test_workload();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_pass_done();
    if (pass_state != PASS_OPEN || drains_queued != 0 || candidate_count != 0)
      fail("bench ended with a pass not checked");
    if (rows_left_at_ready != 0)
      note($sformatf("up_ready rose with up to %0d drain beats of the pass still to be taken", rows_left_at_ready));
    $display("passes compared %0d, contributions %0d", passes_compared, contributions);
    $display("drains at full rate %0d, read and write at one edge %0d, injection requests beside a beat %0d",
             drain_full_rate, cov_read_write_edge, cov_inject_either);
    $display("resets during a handshake: up %0d dr %0d aw %0d w %0d ar %0d b %0d r %0d, first access after reset: up %0d axi %0d",
             cov_reset_up, cov_reset_dr, cov_reset_aw, cov_reset_w, cov_reset_ar, cov_reset_b, cov_reset_r,
             cov_first_up, cov_first_axi);
    finish_bench();
  end

endmodule
