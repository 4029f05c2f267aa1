Release 1.4: bus errors, IRQ_STATUS and IRQ_ENABLE BUS_ERROR, and REVISION

The register block answers SLVERR on a write to any word but CTRL, STATUS, IRQ_STATUS and
IRQ_ENABLE, sets IRQ_STATUS[3] on every SLVERR, has IRQ_ENABLE[3], and reads REVISION at 0x02C.
The testbench's register model changes with it, run by run:

Every run (monitor and shared tasks)
- Writes answer OKAY only at CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE. Every other
  word of 0x000 to 0xFFC, read-only or unmapped, now expects SLVERR and no change.
  Read responses are as before, except that 0x02C is mapped.
- IRQ_STATUS[3] BUS_ERROR is modelled. It is set at the axi_clk edge of every
  expected SLVERR, read or write, and cleared by a W1C of bit 3 with byte strobe 0
  set. A SLVERR at the edge of such a W1C leaves it set. A read taken at that edge
  is expected to return the value from before the edge.
- IRQ_ENABLE[3] is modelled, and the read-back compares of IRQ_STATUS and
  IRQ_ENABLE (monitor and check_pass_registers) cover bits 3 to 0.
- The irq expectation covers IRQ_STATUS & IRQ_ENABLE over bits 3 to 0, still one
  axi_clk cycle after the registers change.
- In the model the AXI reset clears bit 3 of both registers, and the core reset
  clears neither.
- REVISION (0x02C) is expected to read 1 with OKAY. It is read by
  check_all_registers and by expect_reset_values after every reset.
- The monitor records when irq falls, as well as when it rises.

random, forward, passes, drain, checksum, workload
- No change of stimulus. The shared model changes above apply, so IRQ_STATUS
  read-backs now also check that BUS_ERROR stays clear.

axi
- Random IRQ_ENABLE data and the byte-strobe case expect bit 3 back (0xF after
  writing all ones).
- 0x02C has left the unmapped list. The loop still makes 18 accesses, 11 listed and
  7 random. After the loop IRQ_STATUS is expected to read BUS_ERROR set.
- REVISION is expected at its reset value, and a new step reads it at all four
  byte addresses, each returning 1 with OKAY.
- Writes to SAT_COUNT and to the read-only list, which now includes REVISION,
  expect SLVERR. The checks after them are unchanged.

reset_core, saturation
- expect_reset_values also checks REVISION, and the model keeps IRQ_STATUS[3] and
  IRQ_ENABLE[3] over the core reset.

reset_axi, reset_both
- The background traffic writes random data to IRQ_ENABLE. Its reads and the
  full register checks now expect bit 3 back, and the AXI reset clears bit 3 of
  both registers in the model. expect_reset_values also checks REVISION.

bus_error (new, +test=bus_error)
- Sets up a pass with a corruption and three clipped bytes, sets CTRL.SHIFT to 5
  and IRQ_ENABLE to 0x5, then takes a snapshot of every mapped word.
- Writes all ones and then zero to every read-only word (0x000, 0x014 to 0x02C and
  0x040 to 0x07C), and writes to 24 unmapped words (16 listed and 8 random). Each
  write must answer SLVERR. Each is preceded by a W1C of bit 3 and followed by a
  full compare against the snapshot, with BUS_ERROR set.
- Writes to the four writable words, including ones that use address bits 1 and 0
  and ones with no byte strobe, must answer OKAY and leave BUS_ERROR clear.
- REVISION must read 1 with OKAY at 0x02C to 0x02F, and no bus error may follow.
- BUS_ERROR must be set by a read error. Its W1C must obey the byte strobe, and
  a W1C of bits 2 to 0, or of STATUS, must leave it set.
- IRQ_ENABLE[3] must gate irq in both directions. irq must follow one axi_clk cycle
  after a read error, a write error, an enable change and a W1C, each timed to the
  edge.
- A W1C of bit 3 is placed two edges before, at and two edges after a read error.
  Only the W1C that comes after the error may clear the bit.
- A read of IRQ_STATUS is placed two edges before, at and two edges after a write
  error. The read at the error's edge must return the old value.
- A 2,000-beat pass runs under background traffic that includes SLVERR accesses,
  with six AXI resets. A last reset arrives with both bits 3 and irq set. A read
  of IRQ_STATUS and a write error are offered in the first cycle after it. The
  read must show BUS_ERROR clear and IRQ_ENABLE must read 0. The write must answer
  SLVERR and set BUS_ERROR, and the pass must complete and check.
- rst_n alone in mid-pass, with BUS_ERROR set and enabled, must leave both bits,
  REVISION and irq unchanged.

diff --git a/rtl/bev_csr.sv b/rtl/bev_csr.sv
index fe95eaa..7c8a13f 100644
--- a/rtl/bev_csr.sv
+++ b/rtl/bev_csr.sv
@@ -46,6 +46,7 @@ module bev_csr #(
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
   localparam logic [31:0] ID_VALUE = 32'hBE5A0100 + 32'(LANES);
+  localparam logic [3:0]  REVISION = 4'd1;          // metal revision; tie cells in the layout
 
   logic        awready_q;
   logic        wready_q;
@@ -72,7 +73,7 @@ module bev_csr #(
   logic        shift_write;
   logic        inject_write;
   logic        mismatch_clear;
-  logic [2:0]  irq_clear;
+  logic [3:0]  irq_clear;
   logic        write_mapped;
   logic        write_ctrl;
   logic        write_status;
@@ -80,12 +81,13 @@ module bev_csr #(
   logic        write_irq_enable;
   logic        config_enable;
   logic        config_clock;
-  logic [2:0]  irq_enable_q;
-  logic [2:0]  irq_status_q;
+  logic [3:0]  irq_enable_q;
+  logic [3:0]  irq_status_q;
   logic        mismatch_q;
   logic        read_take;
   logic [31:0] read_data;
   logic        read_mapped;
+  logic        bus_error;
 
   // HANDSHAKE
   assign axi_awready = awready_q & axi_reset_n;
@@ -158,17 +160,10 @@ module bev_csr #(
   assign shift_write = write_ctrl & write_strobe[0];
   assign inject_write = write_ctrl & write_strobe[1] & write_data[4];
   assign mismatch_clear = write_status & write_strobe[0] & write_data[3];
-  assign irq_clear = {3{write_irq_status & write_strobe[0]}} & write_data[2:0];
+  assign irq_clear = {4{write_irq_status & write_strobe[0]}} & write_data[3:0];
 
-  always_comb begin
-    write_mapped = 1'b0;
-    if (write_address[11:2] <= 10'h00a) begin
-      write_mapped = 1'b1;
-    end
-    if (write_address[11:6] == 6'h01) begin
-      write_mapped = 1'b1;
-    end
-  end
+  // Only the four writable words answer a write with OKAY.
+  assign write_mapped = write_ctrl | write_status | write_irq_status | write_irq_enable;
 
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
@@ -197,7 +192,7 @@ module bev_csr #(
         shift <= write_data[3:0];
       end
       if (write_irq_enable && write_strobe[0]) begin
-        irq_enable_q <= write_data[2:0];
+        irq_enable_q <= write_data[3:0];
       end
     end
   end
@@ -211,6 +206,8 @@ module bev_csr #(
   end
 
   // EVENT REGISTERS
+  assign bus_error = (write_fire & ~write_mapped) | (read_take & ~read_mapped);
+
   // A write of one and a new event at the same edge leave the bit set.
   always_ff @(posedge axi_clk) begin
     if (!axi_reset_n) begin
@@ -219,7 +216,7 @@ module bev_csr #(
       irq <= 1'b0;
     end else begin
       mismatch_q <= (mismatch_q & ~mismatch_clear) | mismatch_event;
-      irq_status_q <= (irq_status_q & ~irq_clear) | {saturated_event, pass_done_event, mismatch_event};
+      irq_status_q <= (irq_status_q & ~irq_clear) | {bus_error, saturated_event, pass_done_event, mismatch_event};
       irq <= |(irq_status_q & irq_enable_q);
     end
   end
@@ -232,14 +229,15 @@ module bev_csr #(
       10'h000: read_data = ID_VALUE;
       10'h001: read_data = {23'b0, inject_pending, 4'b0, shift};
       10'h002: read_data = {28'b0, mismatch_q, core_status};
-      10'h003: read_data = {29'b0, irq_status_q};
-      10'h004: read_data = {29'b0, irq_enable_q};
+      10'h003: read_data = {28'b0, irq_status_q};
+      10'h004: read_data = {28'b0, irq_enable_q};
       10'h005: read_data = pass_count;
       10'h006: read_data = check_total[31:0];
       10'h007: read_data = check_total[63:32];
       10'h008: read_data = drain_total[31:0];
       10'h009: read_data = drain_total[63:32];
       10'h00a: read_data = {19'b0, sat_count};
+      10'h00b: read_data = {28'b0, REVISION};
       default: begin
         if (axi_araddr[11:6] == 6'h01) begin
           read_data = camera_sums[32*axi_araddr[5:2] +: 32];
diff --git a/tb/bev_splat_tb.sv b/tb/bev_splat_tb.sv
index e13ec59..1fffd44 100644
--- a/tb/bev_splat_tb.sv
+++ b/tb/bev_splat_tb.sv
@@ -5,6 +5,7 @@ module bev_splat_tb;
   import bev_splat_ref::*;
 
   localparam logic [31:0] ID_VALUE = 32'hBE5A0100 + LANES;
+  localparam logic [31:0] REVISION_VALUE = 32'h1;
   localparam int SETTLE = 16;              // core cycles for a compare to reach every register
 
   localparam logic [11:0] ADDR_ID = 12'h000;
@@ -18,6 +19,7 @@ module bev_splat_tb;
   localparam logic [11:0] ADDR_DRAIN_LO = 12'h020;
   localparam logic [11:0] ADDR_DRAIN_HI = 12'h024;
   localparam logic [11:0] ADDR_SAT_COUNT = 12'h028;
+  localparam logic [11:0] ADDR_REVISION = 12'h02C;
   localparam logic [11:0] ADDR_CAMERA = 12'h040;
 
   localparam logic [1:0] OKAY = 2'b00;
@@ -286,13 +288,13 @@ module bev_splat_tb;
   // register shadows
   logic [3:0] sh_shift = '0;
   logic sh_mismatch = 1'b0;
-  logic [2:0] sh_irq_status = '0;         // {SATURATED, PASS_DONE, MISMATCH}
-  logic [2:0] sh_irq_enable = '0;
+  logic [3:0] sh_irq_status = '0;         // {BUS_ERROR, SATURATED, PASS_DONE, MISMATCH}
+  logic [3:0] sh_irq_enable = '0;
   logic [31:0] sh_pass_count = '0;
   logic [63:0] sh_check_total = '0;
   logic [63:0] sh_drain_sum = '0;
   logic [63:0] sh_cam [8];
-  logic [2:0] unk_irq_status = '0;
+  logic [3:0] unk_irq_status = '0;
   logic unk_mismatch = 1'b0;
   bit unk_drain_sum = 1'b0;
   logic [2:0] event_bits = '0;             // {saturated, pass done, mismatch} of the compare in flight
@@ -336,6 +338,7 @@ module bev_splat_tb;
   bit irq_unsure_2 = 1'b1;
   bit irq_prev = 1'b0;
   longint irq_rise_edge = -1;
+  longint irq_fall_edge = -1;
 
   // coverage counters
   int cov_read_write_edge = 0;
@@ -422,10 +425,10 @@ module bev_splat_tb;
       if (unk_mismatch || (event_bits[0] && event_window()))
         mask[3] = 1'b0;
     end else if (addr == ADDR_IRQ_STATUS) begin
-      value[2:0] = sh_irq_status;
-      mask[2:0] = ~(unk_irq_status | (event_window() ? event_bits : 3'b000));
+      value[3:0] = sh_irq_status;
+      mask[3:0] = ~(unk_irq_status | {1'b0, event_window() ? event_bits : 3'b000});
     end else if (addr == ADDR_IRQ_ENABLE) begin
-      value[2:0] = sh_irq_enable;
+      value[3:0] = sh_irq_enable;
     end else if (addr == ADDR_PASS_COUNT) begin
       value = sh_pass_count;
       if (unsure)
@@ -442,6 +445,8 @@ module bev_splat_tb;
       value[12:0] = sh_sat_count;
       if (unsure || unk_sat_count)
         mask[12:0] = '0;
+    end else if (addr == ADDR_REVISION) begin
+      value = REVISION_VALUE;
     end else if (addr >= ADDR_CAMERA && addr <= ADDR_CAMERA + 12'h03C && addr[1:0] == 2'b00) begin
       camera = int'(addr - ADDR_CAMERA) >> 3;
       value = addr[2] ? sh_cam[camera][63:32] : sh_cam[camera][31:0];
@@ -452,6 +457,13 @@ module bev_splat_tb;
     end
   endfunction
 
+  // Only the four writable words answer a write with OKAY.
+  function automatic logic [1:0] write_response(logic [11:0] addr);
+    if (addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_IRQ_STATUS || addr == ADDR_IRQ_ENABLE)
+      return OKAY;
+    return SLVERR;
+  endfunction
+
   function automatic bit register_mapped(logic [11:0] addr);
     logic [31:0] value;
     logic [31:0] mask;
@@ -487,11 +499,7 @@ module bev_splat_tb;
   endfunction
 
   function automatic void apply_write();
-    logic [31:0] value;
-    logic [31:0] mask;
-    logic [1:0] resp;
-    register_expect(wr_addr, value, mask, resp);
-    wr_resp_expected = resp;
+    wr_resp_expected = write_response(wr_addr);
     last_write_edge = edge_count;
     if (wr_addr == ADDR_CTRL) begin
       if (wr_strb[0]) begin
@@ -521,16 +529,18 @@ module bev_splat_tb;
               unk_irq_status[b] = 1'b0;
             end
           end
+        if (wr_data[3])
+          sh_irq_status[3] = 1'b0;
       end
     end else if (wr_addr == ADDR_IRQ_ENABLE) begin
       if (wr_strb[0])
-        sh_irq_enable = wr_data[2:0];
+        sh_irq_enable = wr_data[3:0];
     end
   endfunction
 
   function automatic void resolve_unknowns(logic [11:0] addr, logic [31:0] data);
     if (addr == ADDR_IRQ_STATUS && !event_window() && unk_irq_status != 0) begin
-      sh_irq_status = (sh_irq_status & ~unk_irq_status) | (data[2:0] & unk_irq_status);
+      sh_irq_status = (sh_irq_status & ~unk_irq_status) | (data[3:0] & unk_irq_status);
       unk_irq_status = '0;
     end
     if (addr == ADDR_STATUS && !event_window() && unk_mismatch) begin
@@ -552,7 +562,7 @@ module bev_splat_tb;
       sh_cam[c] = '0;
     end
     if (event_bits != 0) begin
-      unk_irq_status |= event_bits;
+      unk_irq_status |= {1'b0, event_bits};
       unk_mismatch |= event_bits[0];
       event_bits = '0;
     end
@@ -848,7 +858,7 @@ module bev_splat_tb;
     end
     if (staged_saturated_unknown)
       unk_irq_status[2] = 1'b1;
-    sh_irq_status = sh_irq_status | (event_bits & ~unk_irq_status);
+    sh_irq_status = sh_irq_status | ({1'b0, event_bits} & ~unk_irq_status);
     if (event_bits[0] && !unk_mismatch)
       sh_mismatch = 1'b1;
     if (draining && drains_queued == 1 && ROWS - drain_row > rows_left_at_ready)
@@ -918,7 +928,7 @@ module bev_splat_tb;
     unk_irq_status = '0;
     unk_mismatch = 1'b0;
     if (event_bits != 0) begin
-      unk_irq_status = event_bits;
+      unk_irq_status = {1'b0, event_bits};
       unk_mismatch = event_bits[0];
     end
     if (inject_state != INJECT_NONE)
@@ -946,6 +956,7 @@ module bev_splat_tb;
     logic [31:0] value;
     logic [31:0] mask;
     logic [1:0] resp;
+    bit bus_error;
 
     // held responses and ready rules
     if (prev_b_stall && (axi_bvalid !== 1'b1 || axi_bresp !== prev_bresp))
@@ -996,6 +1007,7 @@ module bev_splat_tb;
       rd_resp_expected = resp;
       rd_outstanding = 1'b1;
     end
+    bus_error = ar_take && rd_resp_expected == SLVERR;
     if (aw_take) begin
       wr_aw_seen = 1'b1;
       wr_addr = {axi_awaddr[11:2], 2'b00};
@@ -1008,10 +1020,16 @@ module bev_splat_tb;
     if (wr_aw_seen && wr_w_seen && !wr_applied && (aw_take || w_take)) begin
       apply_write();
       wr_applied = 1'b1;
+      if (wr_resp_expected == SLVERR)
+        bus_error = 1'b1;
       if (ar_take)
         cov_read_write_edge++;
     end
 
+    // A SLVERR loaded at this edge wins over a W1C of BUS_ERROR at the same edge.
+    if (bus_error)
+      sh_irq_status[3] = 1'b1;
+
     prev_b_stall = axi_bvalid && !axi_bready;
     prev_r_stall = axi_rvalid && !axi_rready;
     prev_bresp = axi_bresp;
@@ -1129,6 +1147,8 @@ module bev_splat_tb;
       end
       if (irq === 1'b1 && !irq_prev)
         irq_rise_edge = edge_count;
+      if (irq !== 1'b1 && irq_prev)
+        irq_fall_edge = edge_count;
       irq_prev = irq === 1'b1;
     end
 
@@ -1465,6 +1485,7 @@ module bev_splat_tb;
     csr_read(ADDR_DRAIN_LO, data);
     csr_read(ADDR_DRAIN_HI, data);
     csr_read(ADDR_SAT_COUNT, data);
+    csr_read(ADDR_REVISION, data);
     for (int a = 0; a < 16; a++)
       csr_read(ADDR_CAMERA + 12'(4*a), data);
   endtask
@@ -1480,7 +1501,7 @@ module bev_splat_tb;
     end
     if (!unk_sat_count)
       csr_expect(ADDR_SAT_COUNT, {19'b0, sh_sat_count});
-    csr_expect(ADDR_IRQ_STATUS, {29'b0, sh_irq_status}, {29'b0, ~unk_irq_status});
+    csr_expect(ADDR_IRQ_STATUS, {28'b0, sh_irq_status}, {28'b0, ~unk_irq_status});
     csr_expect(ADDR_STATUS, {28'b0, sh_mismatch, 3'b0}, {28'b0, !unk_mismatch, 3'b0});
   endtask
 
@@ -1494,12 +1515,40 @@ module bev_splat_tb;
   // BACKGROUND AXI TRAFFIC
   bit background_run = 1'b0;
   bit background_busy = 1'b0;
+  bit background_errors = 1'b0;            // also reads and writes that answer SLVERR
+
+  // Bus errors in the background traffic. IRQ_ENABLE keeps BUS_ERROR set and the W1C
+  // writes leave it alone, so both bits are set whenever an AXI reset arrives.
+  function automatic void background_error_pick(inout logic [11:0] read_address, output logic [11:0] write_address,
+                                                inout logic [31:0] write_value);
+    logic [11:0] unmapped;
+    unmapped = {10'(background_stimulus.range(int'(12'h0C0) / 4, int'(12'hFFC) / 4)), 2'(background_stimulus.next32())};
+    case (background_stimulus.range(0, 5))
+      0: read_address = unmapped;
+      1: read_address = ADDR_REVISION;
+      2: read_address = ADDR_SAT_COUNT;
+      default: ;
+    endcase
+    case (background_stimulus.range(0, 5))
+      0: write_address = unmapped;
+      1: write_address = ADDR_ID;
+      2: write_address = ADDR_REVISION;
+      3: write_address = ADDR_IRQ_STATUS;
+      default: write_address = ADDR_IRQ_ENABLE;
+    endcase
+    if (write_address == ADDR_IRQ_ENABLE)
+      write_value[3] = 1'b1;
+    if (write_address == ADDR_IRQ_STATUS)
+      write_value[3] = 1'b0;
+  endfunction
 
   initial begin : background
     logic [31:0] data;
     logic [1:0] resp;
     bit done;
     logic [11:0] addr;
+    logic [11:0] write_address;
+    logic [31:0] write_value;
     forever begin
       @(negedge clk);
       if (background_run) begin
@@ -1515,10 +1564,19 @@ module bev_splat_tb;
             2: addr = ADDR_CTRL;
             default: addr = ADDR_IRQ_STATUS;
           endcase
-          fork
-            axi_write(ADDR_IRQ_ENABLE, background_stimulus.next32(), 4'hF, background_stimulus.range(0, 2), 0, background_stimulus.range(0, 1), resp, done);
-            axi_read(addr, background_stimulus.range(0, 1), data, resp, done);
-          join
+          if (background_errors) begin
+            write_value = background_stimulus.next32();
+            background_error_pick(addr, write_address, write_value);
+            fork
+              axi_write(write_address, write_value, 4'hF, background_stimulus.range(0, 2), 0, background_stimulus.range(0, 1), resp, done);
+              axi_read(addr, background_stimulus.range(0, 1), data, resp, done);
+            join
+          end else begin
+            fork
+              axi_write(ADDR_IRQ_ENABLE, background_stimulus.next32(), 4'hF, background_stimulus.range(0, 2), 0, background_stimulus.range(0, 1), resp, done);
+              axi_read(addr, background_stimulus.range(0, 1), data, resp, done);
+            join
+          end
         end
         background_busy = 1'b0;
       end
@@ -1661,7 +1719,7 @@ module bev_splat_tb;
     bit done;
     axi_wait_edge();
     presented = edge_count;
-    axi_write(ADDR_IRQ_ENABLE, {29'b0, sh_irq_enable}, 4'hF, 0, 0, 0, resp, done);
+    axi_write(ADDR_IRQ_ENABLE, {28'b0, sh_irq_enable}, 4'hF, 0, 0, 0, resp, done);
     write_latency = int'(last_write_edge - presented);
     note($sformatf("write takes effect %0d edges after AW and W are offered", write_latency));
   endtask
@@ -2388,10 +2446,10 @@ module bev_splat_tb;
     logic [1:0] read_resp;
     bit done;
     bit read_done;
-    logic [11:0] unmapped [12] = '{12'h0C0, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C,
+    logic [11:0] unmapped [11] = '{12'h0C0, 12'h030, 12'h034, 12'h038, 12'h03C,
                                    12'h080, 12'h084, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
-    logic [11:0] read_only [15] = '{ADDR_ID, ADDR_PASS_COUNT, ADDR_CHECK_LO, ADDR_CHECK_HI, ADDR_DRAIN_LO, ADDR_DRAIN_HI, ADDR_SAT_COUNT,
-                                    12'h040, 12'h044, 12'h050, 12'h054, 12'h068, 12'h06C, 12'h078, 12'h07C};
+    logic [11:0] read_only [16] = '{ADDR_ID, ADDR_PASS_COUNT, ADDR_CHECK_LO, ADDR_CHECK_HI, ADDR_DRAIN_LO, ADDR_DRAIN_HI, ADDR_SAT_COUNT,
+                                    ADDR_REVISION, 12'h040, 12'h044, 12'h050, 12'h054, 12'h068, 12'h06C, 12'h078, 12'h07C};
     int same_edge;
 
     note("every register at its reset value");
@@ -2403,6 +2461,7 @@ module bev_splat_tb;
     csr_expect(ADDR_PASS_COUNT, 32'h0);
     for (int a = ADDR_CHECK_LO; a <= ADDR_SAT_COUNT; a += 4)
       csr_expect(12'(a), 32'h0);
+    csr_expect(ADDR_REVISION, REVISION_VALUE);
     for (int a = 0; a < 16; a++)
       csr_expect(ADDR_CAMERA + 12'(4*a), 32'h0);
 
@@ -2416,7 +2475,7 @@ module bev_splat_tb;
           if (!done || resp !== OKAY)
             fail("write to IRQ_ENABLE failed");
           axi_read(ADDR_IRQ_ENABLE, (stall + gap) % 4, old, read_resp, read_done);
-          if (!read_done || old !== {29'b0, data[2:0]})
+          if (!read_done || old !== {28'b0, data[3:0]})
             fail($sformatf("IRQ_ENABLE reads 0x%08h after writing 0x%08h", old, data));
           axi_write(ADDR_CTRL, data & 32'hFFFF_FEFF, 4'hF, 2 - order, stall, gap, resp, done);
           axi_read(ADDR_CTRL, stall, old, read_resp, read_done);
@@ -2452,7 +2511,7 @@ module bev_splat_tb;
     csr_write(ADDR_IRQ_ENABLE, 32'h7, 4'hE);
     csr_expect(ADDR_IRQ_ENABLE, 32'h0);
     csr_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'h1);
-    csr_expect(ADDR_IRQ_ENABLE, 32'h7);
+    csr_expect(ADDR_IRQ_ENABLE, 32'hF);
     csr_write(ADDR_IRQ_ENABLE, 32'h4, 4'h1);
     csr_expect(ADDR_IRQ_ENABLE, 32'h4);
     csr_write(ADDR_IRQ_ENABLE, 32'h3, 4'h1);
@@ -2490,7 +2549,7 @@ module bev_splat_tb;
     csr_write(ADDR_CTRL, 32'h7, 4'h1);
     for (int n = 0; n < 18; n++) begin
       logic [11:0] addr;
-      addr = n < 12 ? unmapped[n] : 12'(random32());
+      addr = n < 11 ? unmapped[n] : 12'(random32());
       addr[1:0] = 2'b00;
       if (register_mapped(addr))
         addr = 12'hF00;
@@ -2505,23 +2564,32 @@ module bev_splat_tb;
     check_all_registers();
     csr_expect(ADDR_CTRL, 32'h7);
     csr_expect(ADDR_IRQ_ENABLE, 32'h2);
+    csr_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8);
 
-    note("SAT_COUNT (0x028) is mapped: reads and writes answer OKAY, and writes change nothing");
+    note("REVISION (0x02C) reads 1 with OKAY");
+    for (int n = 0; n < 4; n++) begin
+      axi_wait_edge();
+      axi_read(ADDR_REVISION | 12'(n), n % 2, data, read_resp, read_done);
+      if (!read_done || read_resp !== OKAY || data !== REVISION_VALUE)
+        fail($sformatf("REVISION reads 0x%08h with resp %0d, expected 0x1 OKAY", data, read_resp));
+    end
+
+    note("SAT_COUNT (0x028) is mapped: reads answer OKAY, writes answer SLVERR and change nothing");
     for (int n = 0; n < 6; n++) begin
       axi_wait_edge();
       axi_write(ADDR_SAT_COUNT, n % 2 ? 32'h0 : 32'hFFFF_FFFF, n < 4 ? 4'hF : 4'(1 << n % 4), n % 3, 0, n % 2, resp, done);
-      if (!done || resp !== OKAY)
+      if (!done || resp !== SLVERR)
         fail($sformatf("write to SAT_COUNT gave resp %0d", resp));
       axi_read(ADDR_SAT_COUNT | 12'(n % 4), n % 2, data, read_resp, read_done);
       if (!read_done || read_resp !== OKAY || data !== 32'h3)
         fail($sformatf("SAT_COUNT reads 0x%08h with resp %0d after a write, expected 0x3 OKAY", data, read_resp));
     end
 
-    note("writes to read-only registers are answered OKAY and change nothing");
+    note("writes to read-only registers are answered SLVERR and change nothing");
     foreach (read_only[r]) begin
       axi_wait_edge();
       axi_write(read_only[r], 32'hFFFF_FFFF, 4'hF, r % 3, 0, 0, resp, done);
-      if (resp !== OKAY)
+      if (resp !== SLVERR)
         fail($sformatf("write to read-only 0x%03h gave resp %0d", read_only[r], resp));
     end
     csr_write(ADDR_STATUS, 32'h7);
@@ -2542,6 +2610,7 @@ module bev_splat_tb;
   // RESETS
   task automatic expect_reset_values(input bit core, input bit axi);
     csr_expect(ADDR_ID, ID_VALUE);
+    csr_expect(ADDR_REVISION, REVISION_VALUE);
     if (axi) begin
       csr_expect(ADDR_CTRL, 32'h0, core ? 32'hFFFF_FFFF : 32'hFFFF_FEFF);
       csr_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFF8);
@@ -3265,6 +3334,353 @@ module bev_splat_tb;
     clear_interrupts();
   endtask
 
+  // BUS ERRORS
+  logic [31:0] snapshot [28];
+
+  // the words that answer a read with OKAY: 0x000 to 0x02C, then the camera sums
+  function automatic logic [11:0] mapped_word(input int n);
+    return n < 12 ? 12'(4*n) : ADDR_CAMERA + 12'(4*(n - 12));
+  endfunction
+
+  task automatic take_snapshot();
+    for (int n = 0; n < 28; n++)
+      csr_read(mapped_word(n), snapshot[n]);
+  endtask
+
+  // Every mapped word against the snapshot, with IRQ_STATUS.BUS_ERROR as given.
+  task automatic expect_snapshot(input bit bus_error, input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    for (int n = 0; n < 28; n++) begin
+      csr_read(mapped_word(n), data);
+      expected = snapshot[n];
+      if (mapped_word(n) == ADDR_IRQ_STATUS)
+        expected[3] = bus_error;
+      if (data !== expected)
+        fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, mapped_word(n), data, expected));
+    end
+  endtask
+
+  // A write that must answer SLVERR, set BUS_ERROR and change nothing else.
+  task automatic rejected_write(input logic [11:0] addr, input logic [31:0] value, input int order);
+    logic [1:0] resp;
+    bit done;
+    logic [31:0] cleared;
+    cleared = snapshot[3];
+    cleared[3] = 1'b0;
+    csr_write(ADDR_IRQ_STATUS, 32'h8, 4'h1);
+    csr_expect(ADDR_IRQ_STATUS, cleared);
+    axi_wait_edge();
+    axi_write(addr, value, 4'hF, order, order, order % 2, resp, done);
+    if (!done || resp !== SLVERR)
+      fail($sformatf("write of 0x%08h to 0x%03h gave resp %0d, expected SLVERR", value, addr, resp));
+    expect_snapshot(1'b1, $sformatf("after a write to 0x%03h", addr));
+  endtask
+
+  // irq must reach the level one axi_clk cycle after the register change at the given edge.
+  task automatic expect_irq_change(input bit level, input longint change_edge, input string what);
+    wait_edges(8);
+    if (irq !== level)
+      fail($sformatf("%s: irq is %b, expected %b", what, irq, level));
+    else if ((level ? irq_rise_edge : irq_fall_edge) != change_edge + 4)
+      fail($sformatf("%s: irq changed as seen at edge %0d, expected %0d", what, level ? irq_rise_edge : irq_fall_edge,
+                     change_edge + 4));
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+  endtask
+
+  task automatic bad_read(input logic [11:0] addr);
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit done;
+    axi_wait_edge();
+    axi_read(addr, 0, data, resp, done);
+    if (!done || resp !== SLVERR || data !== 32'h0)
+      fail($sformatf("read of unmapped 0x%03h gave resp %0d data 0x%08h", addr, resp, data));
+  endtask
+
+  task automatic test_bus_error();
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] read_answer;
+    bit done;
+    bit read_complete;
+    logic [11:0] addr;
+    logic [11:0] unmapped [16] = '{12'h030, 12'h034, 12'h038, 12'h03C, 12'h080, 12'h084, 12'h0BC, 12'h0C0,
+                                   12'h0FC, 12'h100, 12'h2A8, 12'h400, 12'h7FC, 12'h800, 12'hC44, 12'hFFC};
+    logic [31:0] quiet_value [4];
+    int offsets [3] = '{-2, 0, 2};
+    longint read_edge;
+    longint write_edge;
+    int count;
+    int first_axi;
+    int same_edge;
+    int guard;
+    bit expected;
+
+    note("registers away from reset: a pass with a corruption and three clipped bytes");
+    csr_write(ADDR_CTRL, 32'h100, 4'b0010);
+    wait_edges(SETTLE);
+    stage(clip_beat(10'(random32()), 32'h7F80_7F00, 1'b1), 0);
+    run_pass(0);
+    csr_write(ADDR_CTRL, 32'h5, 4'h1);
+    csr_write(ADDR_IRQ_ENABLE, 32'h5);
+    csr_expect(ADDR_CTRL, 32'h5);
+    csr_expect(ADDR_STATUS, 32'h8);
+    csr_expect(ADDR_IRQ_STATUS, 32'h7);
+    csr_expect(ADDR_IRQ_ENABLE, 32'h5);
+    csr_expect(ADDR_PASS_COUNT, 32'h1);
+    csr_expect(ADDR_SAT_COUNT, 32'h3);
+    csr_expect(ADDR_REVISION, REVISION_VALUE);
+    wait_irq(1'b1);
+    take_snapshot();
+
+    note("writes to every read-only word answer SLVERR, set BUS_ERROR and change nothing");
+    for (int n = 0; n < 28; n++) begin
+      addr = mapped_word(n);
+      if (addr == ADDR_CTRL || addr == ADDR_STATUS || addr == ADDR_IRQ_STATUS || addr == ADDR_IRQ_ENABLE)
+        continue;
+      rejected_write(addr, 32'hFFFF_FFFF, n % 3);
+      rejected_write(addr | 12'(n % 4), 32'h0, (n + 1) % 3);
+    end
+
+    note("writes to unmapped words answer SLVERR, set BUS_ERROR and change nothing");
+    for (int n = 0; n < 24; n++) begin
+      addr = n < 16 ? unmapped[n] : 12'(random32());
+      if (register_mapped({addr[11:2], 2'b00}))
+        addr = 12'hF04;
+      rejected_write(addr, n % 2 ? 32'h0 : 32'hFFFF_FFFF, n % 3);
+    end
+
+    note("writes to CTRL, STATUS, IRQ_STATUS and IRQ_ENABLE answer OKAY and leave BUS_ERROR clear");
+    csr_write(ADDR_IRQ_STATUS, 32'h8, 4'h1);
+    quiet_value = '{snapshot[1], 32'h0, 32'h0, snapshot[4]};
+    for (int n = 0; n < 12; n++) begin
+      addr = 12'(4 * (1 + n % 4)) | 12'(n / 4);
+      axi_wait_edge();
+      // values that change nothing, and random data with no byte strobe
+      if (n < 8)
+        axi_write(addr, quiet_value[n % 4], 4'hF, n % 3, 0, n % 2, resp, done);
+      else
+        axi_write(addr, random32(), 4'h0, n % 3, 0, n % 2, resp, done);
+      if (!done || resp !== OKAY)
+        fail($sformatf("write to writable 0x%03h gave resp %0d, expected OKAY", addr, resp));
+    end
+    expect_snapshot(1'b0, "after writes to the writable words");
+
+    note("REVISION reads 1 with OKAY at every byte of its word and raises no bus error");
+    if (snapshot[11] !== REVISION_VALUE)
+      fail($sformatf("REVISION read 0x%08h", snapshot[11]));
+    for (int n = 0; n < 4; n++) begin
+      axi_wait_edge();
+      axi_read(ADDR_REVISION | 12'(n), n % 2, data, read_answer, read_complete);
+      if (!read_complete || read_answer !== OKAY || data !== REVISION_VALUE)
+        fail($sformatf("REVISION reads 0x%08h with resp %0d, expected 0x1 OKAY", data, read_answer));
+    end
+    csr_expect(ADDR_IRQ_STATUS, 32'h7);
+
+    note("BUS_ERROR from a read, and its W1C");
+    bad_read(12'h0F8);
+    csr_expect(ADDR_IRQ_STATUS, 32'hF);
+    csr_write(ADDR_IRQ_STATUS, 32'h8, 4'hE);
+    csr_expect(ADDR_IRQ_STATUS, 32'hF);
+    csr_write(ADDR_IRQ_STATUS, 32'h7, 4'h1);
+    csr_expect(ADDR_IRQ_STATUS, 32'h8);
+    csr_write(ADDR_STATUS, 32'h8, 4'h1);
+    csr_expect(ADDR_STATUS, 32'h0);
+    csr_expect(ADDR_IRQ_STATUS, 32'h8);
+    csr_write(ADDR_IRQ_STATUS, 32'h8, 4'h1);
+    csr_expect(ADDR_IRQ_STATUS, 32'h0);
+
+    note("IRQ_ENABLE.BUS_ERROR gates irq, which follows one axi_clk cycle after each change");
+    csr_write(ADDR_IRQ_ENABLE, 32'h8);
+    wait_edges(8);
+    if (irq !== 1'b0)
+      fail("irq high with BUS_ERROR clear");
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    bad_read(12'h0F0);
+    expect_irq_change(1'b1, last_read_edge, "SLVERR read with BUS_ERROR enabled");
+    csr_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_irq_change(1'b0, last_write_edge, "IRQ_ENABLE.BUS_ERROR cleared");
+    csr_write(ADDR_IRQ_ENABLE, 32'h7);
+    wait_edges(8);
+    if (irq !== 1'b0)
+      fail("irq high with only BUS_ERROR set and only the other bits enabled");
+    csr_write(ADDR_IRQ_ENABLE, 32'h8);
+    expect_irq_change(1'b1, last_write_edge, "IRQ_ENABLE.BUS_ERROR set");
+    csr_write(ADDR_IRQ_STATUS, 32'h8);
+    expect_irq_change(1'b0, last_write_edge, "IRQ_STATUS.BUS_ERROR cleared");
+    axi_wait_edge();
+    axi_write(ADDR_PASS_COUNT, 32'h0, 4'hF, 1, 1, 0, resp, done);
+    if (resp !== SLVERR)
+      fail($sformatf("write to PASS_COUNT gave resp %0d", resp));
+    expect_irq_change(1'b1, last_write_edge, "SLVERR write with BUS_ERROR enabled");
+    csr_write(ADDR_IRQ_STATUS, 32'h8);
+    expect_irq_change(1'b0, last_write_edge, "IRQ_STATUS.BUS_ERROR cleared after a write error");
+    csr_write(ADDR_IRQ_ENABLE, 32'h0);
+
+    note("W1C of BUS_ERROR two edges before, at and two edges after a read error");
+    measure_write_latency();
+    measure_read_latency();
+    same_edge = 0;
+    foreach (offsets[o]) begin
+      bad_read(12'h0EC);
+      csr_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8);
+      axi_wait_edge();
+      read_edge = edge_count + 8;
+      write_edge = read_edge + offsets[o];
+      fork
+        begin
+          wait_until_edge(write_edge - write_latency);
+          if (axi_clk !== 1'b0)
+            fail("bench timing: write not placed before an axi_clk edge");
+          axi_write(ADDR_IRQ_STATUS, 32'h8, 4'h1, 0, 0, 0, resp, done);
+        end
+        begin
+          wait_until_edge(read_edge - read_latency);
+          if (axi_clk !== 1'b0)
+            fail("bench timing: read not placed before an axi_clk edge");
+          axi_read(12'h0E8, 0, data, read_answer, read_complete);
+        end
+      join
+      if (last_write_edge != write_edge || last_read_edge != read_edge)
+        fail($sformatf("bench timing: write at edge %0d and read at %0d, wanted %0d and %0d", last_write_edge,
+                       last_read_edge, write_edge, read_edge));
+      if (last_write_edge == last_read_edge)
+        same_edge++;
+      if (read_answer !== SLVERR || resp !== OKAY)
+        fail($sformatf("W1C beside a read error: bresp %0d rresp %0d", resp, read_answer));
+      expected = last_write_edge <= last_read_edge;
+      csr_expect(ADDR_IRQ_STATUS, {28'b0, expected, 3'b0}, 32'h8);
+      note($sformatf("W1C at edge %0d, read error at %0d: BUS_ERROR expected %b", write_edge, read_edge, expected));
+    end
+    if (same_edge != 1)
+      fail("the W1C and the read error never met at one edge");
+    csr_write(ADDR_IRQ_STATUS, 32'h8);
+
+    note("IRQ_STATUS read two edges before, at and two edges after a write error");
+    same_edge = 0;
+    foreach (offsets[o]) begin
+      csr_expect(ADDR_IRQ_STATUS, 32'h0, 32'h8);
+      axi_wait_edge();
+      write_edge = edge_count + 8;
+      read_edge = write_edge + offsets[o];
+      fork
+        begin
+          wait_until_edge(write_edge - write_latency);
+          axi_write(12'h0E4, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, resp, done);
+        end
+        begin
+          wait_until_edge(read_edge - read_latency);
+          axi_read(ADDR_IRQ_STATUS, 0, data, read_answer, read_complete);
+        end
+      join
+      if (last_write_edge != write_edge || last_read_edge != read_edge)
+        fail($sformatf("bench timing: write at edge %0d and read at %0d, wanted %0d and %0d", last_write_edge,
+                       last_read_edge, write_edge, read_edge));
+      if (last_write_edge == last_read_edge)
+        same_edge++;
+      if (resp !== SLVERR || read_answer !== OKAY)
+        fail($sformatf("IRQ_STATUS read beside a write error: bresp %0d rresp %0d", resp, read_answer));
+      expected = last_read_edge > last_write_edge;
+      if (data[3] !== expected)
+        fail($sformatf("IRQ_STATUS read at edge %0d, write error at %0d: BUS_ERROR %b, expected %b", last_read_edge,
+                       last_write_edge, data[3], expected));
+      csr_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8);
+      csr_write(ADDR_IRQ_STATUS, 32'h8);
+    end
+    if (same_edge != 1)
+      fail("the IRQ_STATUS read and the write error never met at one edge");
+
+    note("axi_rst_n alone in bus-error traffic while a long pass runs on");
+    count = passes_compared;
+    for (int i = 0; i < 2000; i++)
+      stage(small_beat(0, 1, i == 1999), 0);
+    launch(-1);
+    background_errors = 1'b1;
+    background_run = 1'b1;
+    for (int it = 0; it < 6; it++) begin
+      wait_edges(random_range(20, 60) + it % 5);
+      axi_reset_pulse(4 + (it % 3 == 2 ? random_range(1, 3) : 0));
+    end
+
+    // Both bits set and irq high, then a reset with the traffic still running.
+    guard = 0;
+    while (!(sh_irq_status[3] && sh_irq_enable[3] && irq === 1'b1 && !axi_in_reset)) begin
+      @(negedge clk);
+      guard++;
+      if (guard > 2000) begin
+        fail("bench stimulus: BUS_ERROR and its enable not both set by the background traffic");
+        break;
+      end
+    end
+    axi_wait_edge();
+    if (passes_compared != count)
+      fail("bench timing: the pass ended before the AXI reset");
+    background_run = 1'b0;
+    axi_rst_n = 1'b0;
+    repeat (4) axi_wait_edge();
+    axi_rst_n = 1'b1;
+    guard = 0;
+    while (background_busy || axi_sync2 !== 1'b1) begin
+      axi_wait_edge();
+      guard++;
+      if (guard > 100) begin
+        fail("background traffic did not stop at the AXI reset");
+        break;
+      end
+    end
+    background_errors = 1'b0;
+    if (irq !== 1'b0)
+      fail("irq high after the AXI reset");
+
+    // a write error and a read of IRQ_STATUS offered in the first cycle after the reset
+    first_axi = cov_first_axi;
+    fork
+      axi_write(12'h0E0, 32'hFFFF_FFFF, 4'hF, 0, 0, 0, resp, done);
+      axi_read(ADDR_IRQ_STATUS, 0, data, read_answer, read_complete);
+    join
+    if (cov_first_axi != first_axi + 1)
+      fail("bench timing: no access offered in the first cycle after the AXI reset");
+    if (!done || resp !== SLVERR)
+      fail($sformatf("write in the first cycle after the AXI reset gave resp %0d", resp));
+    if (!read_complete || read_answer !== OKAY || data[3] !== 1'b0)
+      fail($sformatf("IRQ_STATUS read in the first cycle after the AXI reset gave 0x%08h resp %0d", data, read_answer));
+    csr_expect(ADDR_IRQ_ENABLE, 32'h0);
+    csr_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8);
+    csr_expect(ADDR_REVISION, REVISION_VALUE);
+    if (irq !== 1'b0)
+      fail("irq high with IRQ_ENABLE cleared by the AXI reset");
+    wait_pass_done();
+    if (passes_compared != count + 1)
+      fail("core pass did not complete across the AXI resets");
+    check_pass_registers();
+    check_all_registers();
+
+    note("rst_n alone in mid-pass leaves BUS_ERROR, its enable and REVISION");
+    csr_write(ADDR_IRQ_ENABLE, 32'h8);
+    wait_irq(1'b1);
+    irq_fall_edge = -1;
+    for (int i = 0; i < 300; i++)
+      stage(small_beat(0, 1, i == 299), 0);
+    launch(-1);
+    wait_edges(40);
+    core_reset_pulse(4);
+    wait_core_ready();
+    wait_edges(SETTLE);
+    if (irq_fall_edge >= 0 || irq !== 1'b1)
+      fail("irq fell across the core reset");
+    csr_expect(ADDR_IRQ_STATUS, 32'h8, 32'h8);
+    csr_expect(ADDR_IRQ_ENABLE, 32'h8);
+    expect_reset_values(1'b1, 1'b0);
+    wait_pass_done();
+    check_pass_registers();
+    csr_write(ADDR_IRQ_STATUS, 32'h8);
+    expect_irq_change(1'b0, last_write_edge, "IRQ_STATUS.BUS_ERROR cleared after the core reset");
+    clear_interrupts();
+  endtask
+
   // SUSTAINED WORKLOAD
   task automatic test_workload();
     real figure;
@@ -3314,6 +3730,7 @@ module bev_splat_tb;
       "reset_both": test_reset_both();
       "saturation": test_saturation();
       "workload": test_workload();
+      "bus_error": test_bus_error();
       default: fail($sformatf("unknown run %s", test_name));
     endcase
     wait_pass_done();
