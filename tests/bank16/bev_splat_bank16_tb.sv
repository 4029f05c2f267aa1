// Extra bench of the sixteen-bank splat unit, aimed at the states that its banks add.
`timescale 1ns/1ps

module bev_splat_bank16_tb;

  import bev_splat_ref::*;

  localparam int BANKS = 16;
  localparam int SETTLE = 16;               // core cycles for a compare to reach every register
  localparam int CLEAR_CYCLES = 128;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;
  localparam logic [11:0] ADDR_CHECK_LO = 12'h018;
  localparam logic [11:0] ADDR_CHECK_HI = 12'h01C;
  localparam logic [11:0] ADDR_DRAIN_LO = 12'h020;
  localparam logic [11:0] ADDR_DRAIN_HI = 12'h024;
  localparam logic [11:0] ADDR_CAMERA = 12'h040;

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
  logic dr_ready = 1'b1;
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

  bev_splat dut (.*);

  // RUN CONTROL
  string test_name = "queues";
  int seed = 1;
  real period_ns = 0.94118;
  longint watchdog_cycles = 400000;
  int errors = 0;
  longint cycle = 0;
  bev_stimulus stimulus = new();

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $error("%s", message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // CLOCKS
  initial begin : clocks
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.94118;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // REFERENCE
  // The open pass accumulates here. A closed pass is drained and compared before the
  // next one starts, so one closed tile is enough.
  logic [63:0] tile [CELLS];
  logic [63:0] cameras [8];
  logic [63:0] closed_tile [CELLS];
  logic [63:0] closed_cameras [8];
  logic [63:0] closed_check;
  logic [63:0] closed_sum;
  int closed_shift = 0;
  bit closed = 1'b0;
  int drain_row = 0;
  int shift = 0;
  int passes_compared = 0;                 // since the last core reset, as PASS_COUNT
  int passes_checked = 0;
  int core_resets = 0;
  longint last_take_cycle = -1;
  longint first_take_cycle = -1;
  longint first_drain_cycle = -1;
  longint release_cycle = 0;

  function automatic void clear_reference();
    for (int c = 0; c < CELLS; c++)
      tile[c] = '0;
    for (int c = 0; c < 8; c++)
      cameras[c] = '0;
    closed = 1'b0;
    drain_row = 0;
    passes_compared = 0;
  endfunction

  function automatic void take_beat(beat_t beat);
    logic [63:0] products;
    for (int l = 0; l < LANES; l++)
      if (beat_mask(beat)[l]) begin
        products = lane_products(beat, l);
        cameras[beat_camera(beat)] = add_channels(cameras[beat_camera(beat)], products);
        tile[beat_index(beat, l)] = add_channels(tile[beat_index(beat, l)], products);
      end
    if (first_take_cycle < 0)
      first_take_cycle = cycle;
    last_take_cycle = cycle;
    if (beat_last(beat)) begin
      if (closed)
        fail("a pass closed before the last one was drained");
      closed_check = '0;
      closed_sum = '0;
      for (int c = 0; c < CELLS; c++) begin
        closed_tile[c] = tile[c];
        closed_sum = add_channels(closed_sum, tile[c]);
        tile[c] = '0;
      end
      for (int c = 0; c < 8; c++) begin
        closed_cameras[c] = cameras[c];
        closed_check = add_channels(closed_check, cameras[c]);
        cameras[c] = '0;
      end
      closed_shift = shift;
      closed = 1'b1;
      drain_row = 0;
      first_drain_cycle = -1;
    end
  endfunction

  function automatic void take_drain_beat();
    logic [255:0] expected;
    if (!closed) begin
      fail("drain beat with no pass closed");
      return;
    end
    if (first_drain_cycle < 0)
      first_drain_cycle = cycle;
    for (int b = 0; b < 8; b++)
      expected[32*b +: 32] = drain_word(closed_tile[8*drain_row + b], closed_shift);
    if (dr_data !== expected)
      fail($sformatf("drain row %0d: got %064h, expected %064h (shift %0d)", drain_row, dr_data, expected,
                     closed_shift));
    if (dr_last !== (drain_row == ROWS - 1))
      fail($sformatf("dr_last is %b on row %0d", dr_last, drain_row));
    drain_row++;
  endfunction

  // CONTRIBUTION DRIVER AND MONITOR
  // Inputs change at the falling edge of clk, and handshakes are sampled at the
  // rising edge before the design's registers move.
  beat_t up_queue [$];
  int up_gaps [$];                          // idle cycles before each beat
  bit presenting = 1'b0;
  bit taken = 1'b0;
  int reset_request = 0;
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    if (up_valid && up_ready) begin
      take_beat(up_queue[0]);
      taken = 1'b1;
    end
    if (dr_valid && dr_ready)
      take_drain_beat();
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
  end

  // A core reset request drops the beats not yet taken. The reference is cleared when
  // the pin rises, after the design has dropped everything it held.
  always @(negedge clk) begin
    if (taken) begin
      void'(up_queue.pop_front());
      void'(up_gaps.pop_front());
      presenting = 1'b0;
      taken = 1'b0;
    end
    if (reset_request > 0) begin
      up_queue.delete();
      up_gaps.delete();
      presenting = 1'b0;
      rst_n = 1'b0;
      reset_request--;
      if (reset_request == 0) begin
        rst_n = 1'b1;
        clear_reference();
        release_cycle = cycle;
        reset_done = 1'b1;
      end
    end else if (!presenting && up_queue.size() != 0 && up_gaps[0] > 0) begin
      up_gaps[0]--;
    end else if (!presenting && up_queue.size() != 0) begin
      {up_last, up_camera, up_mask, up_index, up_weight, up_feature} = up_queue[0][BEAT_USED-1:0];
      presenting = 1'b1;
    end
    up_valid = presenting;
  end

  // AXI MASTER
  // Every task starts and ends at the falling clk edge before a rising axi_clk edge.
  task automatic axi_wait_edge();
    @(negedge clk);
    while (axi_clk !== 1'b0)
      @(negedge clk);
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    int guard;
    axi_wait_edge();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    guard = 0;
    while (axi_awvalid || axi_wvalid) begin
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      axi_wait_edge();
      if (aw_now)
        axi_awvalid = 1'b0;
      if (w_now)
        axi_wvalid = 1'b0;
      if (++guard > 100) begin
        fail($sformatf("write to 0x%03h not accepted", addr));
        return;
      end
    end
    axi_bready = 1'b1;
    do begin
      b_now = axi_bvalid && axi_bready;
      if (b_now && axi_bresp !== 2'b00)
        fail($sformatf("write to 0x%03h answered %0d", addr, axi_bresp));
      axi_wait_edge();
      if (++guard > 200) begin
        fail($sformatf("no write response for 0x%03h", addr));
        break;
      end
    end while (!b_now);
    axi_bready = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    int guard;
    axi_wait_edge();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    guard = 0;
    while (axi_arvalid) begin
      ar_now = axi_arvalid && axi_arready;
      axi_wait_edge();
      if (ar_now)
        axi_arvalid = 1'b0;
      if (++guard > 100) begin
        fail($sformatf("read of 0x%03h not accepted", addr));
        return;
      end
    end
    axi_rready = 1'b1;
    do begin
      r_now = axi_rvalid;
      data = axi_rdata;
      if (r_now && axi_rresp !== 2'b00)
        fail($sformatf("read of 0x%03h answered %0d", addr, axi_rresp));
      axi_wait_edge();
      if (++guard > 200) begin
        fail($sformatf("no read response for 0x%03h", addr));
        break;
      end
    end while (!r_now);
    axi_rready = 1'b0;
  endtask

  task automatic csr_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    csr_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
  endtask

  // PASSES
  beat_t stage_beats [$];
  int stage_gaps [$];

  task automatic stage(input beat_t beat, input int gap = 0);
    stage_beats.push_back(beat);
    stage_gaps.push_back(gap);
  endtask

  function automatic void close_stage();
    stage_beats[stage_beats.size() - 1][LAST_BIT] = 1'b1;
  endfunction

  // The drain shift is the smallest that keeps every cell of the pass inside INT8, so
  // that the drained bytes carry the accumulators.
  task automatic launch();
    int planned;
    planned = stimulus.plan_shift(stage_beats);
    if (planned != shift) begin
      csr_write(ADDR_CTRL, 32'(planned));
      shift = planned;
    end
    first_take_cycle = -1;
    foreach (stage_beats[i]) begin
      up_queue.push_back(stage_beats[i]);
      up_gaps.push_back(stage_gaps[i]);
    end
    stage_beats.delete();
    stage_gaps.delete();
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The compare has run when up_ready is back after the 128th drain beat.
  task automatic wait_pass_done();
    int guard;
    guard = 0;
    while (up_queue.size() != 0 || !closed || drain_row != ROWS || up_ready !== 1'b1) begin
      @(negedge clk);
      if (++guard > 20000) begin
        fail("pass did not complete");
        finish_bench();
      end
    end
    closed = 1'b0;
    passes_compared++;
    passes_checked++;
    wait_cycles(SETTLE);
  endtask

  task automatic check_registers();
    csr_expect(ADDR_PASS_COUNT, 32'(passes_compared), "PASS_COUNT");
    csr_expect(ADDR_CHECK_LO, closed_check[31:0], "CHECK_TOTAL_LO");
    csr_expect(ADDR_CHECK_HI, closed_check[63:32], "CHECK_TOTAL_HI");
    csr_expect(ADDR_DRAIN_LO, closed_sum[31:0], "DRAIN_SUM_LO");
    csr_expect(ADDR_DRAIN_HI, closed_sum[63:32], "DRAIN_SUM_HI");
    csr_expect(ADDR_STATUS, 32'h0, "STATUS");
    for (int c = 0; c < 8; c++) begin
      csr_expect(ADDR_CAMERA + 12'(8*c), closed_cameras[c][31:0], $sformatf("CAMERA_SUM_LO(%0d)", c));
      csr_expect(ADDR_CAMERA + 12'(8*c + 4), closed_cameras[c][63:32], $sformatf("CAMERA_SUM_HI(%0d)", c));
    end
  endtask

  task automatic run_pass();
    launch();
    wait_pass_done();
    check_registers();
  endtask

  // RESETS
  task automatic core_reset(input int length);
    reset_done = 1'b0;
    reset_request = length;
    core_resets++;
    while (!reset_done)
      @(negedge clk);
    wait_core_ready();
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (up_ready !== 1'b1) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail("up_ready did not rise after the core reset");
        finish_bench();
      end
    end
    if (cycle - release_cycle <= CLEAR_CYCLES)
      fail($sformatf("up_ready rose %0d cycles after the core reset, before the tile was cleared", cycle - release_cycle));
    shift = 0;
  endtask

  // A pass of random beats after a reset shows that the tile was cleared.
  task automatic checked_pass_after_reset();
    csr_expect(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after the core reset");
    for (int i = 0; i < 24; i++)
      stage(stimulus.beat(0, 0, 1'b0, '0));
    close_stage();
    run_pass();
  endtask

  // Launches the staged beats, then resets the core the given number of cycles after
  // the first beat is taken.
  task automatic reset_into(input int after_first);
    int guard;
    launch();
    guard = 0;
    while (first_take_cycle < 0) begin
      @(negedge clk);
      if (++guard > 2000) begin
        fail("no beat taken before the planned reset");
        return;
      end
    end
    while (cycle < first_take_cycle + after_first)
      @(negedge clk);
    core_reset(4);
    checked_pass_after_reset();
  endtask

  // STIMULUS
  function automatic logic [9:0] bank_cell(input int bank, input int row);
    return {6'(row), 4'(bank)};
  endfunction

  // every lane into the bank, each on a row of its own
  function automatic beat_t bank_beat(input int bank);
    index_t index;
    int base;
    base = stimulus.range(0, 63);
    for (int l = 0; l < LANES; l++)
      index[10*l +: 10] = bank_cell(bank, base + 7 * l);
    return make_beat(32'(stimulus.next32()), {LANES{stimulus.weight()}}, index, '1, 3'(stimulus.next32()), 1'b0);
  endfunction

  // the given lanes on one cell, the others masked off
  function automatic beat_t cell_beat(input logic [9:0] target, input int lanes);
    return make_beat(stimulus.small_feature(20), {LANES{stimulus.weight()}}, same_index(target),
                     mask_t'((1 << lanes) - 1), 3'(stimulus.next32()), 1'b0);
  endfunction

  // lanes 0 to 3 into bank s and lanes 4 to 7 into bank s + 8, each on a row of its own
  function automatic beat_t slot_beat(input int slot);
    index_t index;
    for (int l = 0; l < LANES; l++)
      index[10*l +: 10] = bank_cell(l < LANES / 2 ? slot : slot + 8, stimulus.range(0, 63));
    return make_beat(32'(stimulus.next32()), {LANES{stimulus.weight()}}, index, '1, 3'(stimulus.next32()), 1'b1);
  endfunction

  // TESTS
  // The slot asks for two entries in all but the last cycle of a beat, so resets at
  // two neighbouring cycles meet a full queue with two requests at least once.
  task automatic test_queues();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 24; i++)
        stage(bank_beat(b));
      close_stage();
      run_pass();
      for (int offset = 0; offset < 2; offset++) begin
        for (int i = 0; i < 40; i++)
          stage(bank_beat(b));
        close_stage();
        reset_into(12 + b % 5 + offset);
      end
    end
  endtask

  // Random beats, then after a gap that empties the queues, a last beat into both
  // banks of the slot.
  task automatic stage_slot_pass(input int slot);
    for (int i = 0; i < 30; i++)
      stage(stimulus.beat(0, 0, 1'b0, '0));
    stage(slot_beat(slot), 16);
  endtask

  task automatic test_drain_start();
    longint to_drain;
    for (int s = 0; s < 8; s++) begin
      stage_slot_pass(s);
      run_pass();
      to_drain = first_drain_cycle - last_take_cycle;

      // a reset at every cycle from well before the drain start to the first drain beat
      for (int offset = -14; offset <= 0; offset++) begin
        stage_slot_pass(s);
        launch();
        while (up_queue.size() != 0)
          @(negedge clk);
        while (cycle < last_take_cycle + to_drain + offset)
          @(negedge clk);
        core_reset(4);
        checked_pass_after_reset();
      end
    end
  endtask

  task automatic test_hits();
    logic [9:0] target;
    logic [9:0] others [3];
    for (int b = 0; b < BANKS; b++) begin
      target = bank_cell(b, stimulus.range(0, 63));
      for (int r = 0; r < 3; r++)
        others[r] = bank_cell(b, target[9:4] + 6'(17 * (r + 1)));

      // one lane a beat on the cell, then with one and two other rows of the bank between
      for (int i = 0; i < 10; i++)
        stage(cell_beat(target, 1));
      for (int i = 0; i < 10; i++)
        stage(cell_beat(i % 2 ? others[0] : target, 1));
      for (int i = 0; i < 12; i++)
        stage(cell_beat(i % 3 == 0 ? target : others[i % 3], 1));
      // every lane on the cell, back to back for 40 cycles
      for (int i = 0; i < 10; i++)
        stage(cell_beat(target, LANES));
      close_stage();
      run_pass();

      for (int i = 0; i < 40; i++)
        stage(cell_beat(target, LANES));
      close_stage();
      reset_into(16 + b % 7);
    end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus.reseed(seed);
    clear_reference();
    $display("run %s, seed %0d", test_name, seed);

    // power on
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    release_cycle = cycle;
    wait_core_ready();
    wait_cycles(SETTLE);

    case (test_name)
      "queues": test_queues();
      "drain_start": test_drain_start();
      "hits": test_hits();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    $display("passes checked %0d, core resets %0d, cycles %0d", passes_checked, core_resets, cycle);
    finish_bench();
  end

endmodule
