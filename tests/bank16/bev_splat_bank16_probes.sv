// Cover counts of the sixteen-bank states, bound into the scatter, the tile and every bank.
`timescale 1ns/1ps

// QUEUE FULL
// A queue is full when it has no room for a second entry, and a beat slot then asks it
// for two. The first grant needs room for one entry, which a queue always has after
// reset, because it counts the pop of the cycle a cycle late and so never holds more
// than three of its four entries. A queue that refuses both grants fails any run.
module bev_bank16_queue_probe (
  input logic        clk,
  input logic        reset_n,
  input logic [15:0] request_two,
  input logic [15:0] room1,
  input logic [15:0] room2
);

  string test_name = "queues";
  int full [16];
  int reset_full [16];
  int both_refused = 0;
  logic reset_was = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int b = 0; b < 16; b++) begin
      full[b] = 0;
      reset_full[b] = 0;
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (reset_n && request_two[b] && !room2[b])
        full[b]++;
      if (!reset_n && reset_was && request_two[b] && !room2[b])
        reset_full[b]++;
      if (reset_n && request_two[b] && !room1[b])
        both_refused++;
    end
    reset_was = reset_n;
  end

  final begin
    bit missing;
    missing = 1'b0;
    for (int b = 0; b < 16; b++) begin
      $display("COVER queue %0d full with two requests: %0d cycles, reset in it: %0d", b, full[b], reset_full[b]);
      missing |= test_name == "queues" && (full[b] == 0 || reset_full[b] == 0);
    end
    $display("COVER queues with both grants refused: %0d cycles", both_refused);
    if (missing)
      $error("COVER FAIL: a queue was not full, or not reset while full, in run %s", test_name);
    if (both_refused != 0)
      $error("BENCH FAIL: a queue refused both grants in %0d cycles of run %s", both_refused, test_name);
  end

endmodule

// BOTH BANKS OF A DRAIN SLOT BUSY WHEN THE DRAIN STARTS
// Slot s reads banks s and s + 8. The state holds when both held entries in the last
// cycle in which any bank did, and the drain started right after it.
module bev_bank16_drain_probe (
  input logic        clk,
  input logic        reset_n,
  input logic [15:0] busy_next,
  input logic        drain_start
);

  localparam int START_WINDOW = 4;         // cycles from the last busy cycle to the drain start

  string test_name = "drain_start";
  int busy_start [8];
  int reset_start [8];
  logic [15:0] last_busy = '0;
  int since_busy = 1000;
  logic reset_was = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int s = 0; s < 8; s++) begin
      busy_start[s] = 0;
      reset_start[s] = 0;
    end
  end

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (drain_start && last_busy[s] && last_busy[s + 8] && since_busy <= START_WINDOW) begin
        if (reset_n)
          busy_start[s]++;
        else if (reset_was)
          reset_start[s]++;
      end
    end
    if (|busy_next) begin
      last_busy = busy_next;
      since_busy = 0;
    end else if (since_busy < 1000) begin
      since_busy++;
    end
    reset_was = reset_n;
  end

  final begin
    bit missing;
    missing = 1'b0;
    for (int s = 0; s < 8; s++) begin
      $display("COVER slot %0d with banks %0d and %0d busy at the drain start: %0d, reset at it: %0d", s, s, s + 8,
               busy_start[s], reset_start[s]);
      missing |= test_name == "drain_start" && (busy_start[s] == 0 || reset_start[s] == 0);
    end
    if (missing)
      $error("COVER FAIL: a drain slot did not start with both banks busy, or was not reset then, in run %s", test_name);
  end

endmodule

// HITS ON ONE ROW
// The read of an entry in R0 meets a newer word of its row in R1 (back to back), R2 or W1.
module bev_bank16_hit_probe (
  input logic       clk,
  input logic       reset_n,
  input logic       r0_valid,
  input logic       r1_valid,
  input logic       r2_valid,
  input logic       w1_valid,
  input logic [5:0] r0_row,
  input logic [5:0] r1_row,
  input logic [5:0] r2_row,
  input logic [5:0] w1_row
);

  string test_name = "hits";
  int back_to_back = 0;
  int distance_two = 0;
  int distance_three = 0;
  int reset_hit = 0;
  logic reset_was = 1'b0;
  logic in_r1;
  logic in_r2;
  logic in_w1;

  initial void'($value$plusargs("test=%s", test_name));

  assign in_r1 = r0_valid && r1_valid && r1_row == r0_row;
  assign in_r2 = r0_valid && r2_valid && r2_row == r0_row && !in_r1;
  assign in_w1 = r0_valid && w1_valid && w1_row == r0_row && !in_r1 && !in_r2;

  always @(posedge clk) begin
    if (reset_n) begin
      back_to_back += int'(in_r1);
      distance_two += int'(in_r2);
      distance_three += int'(in_w1);
    end else if (reset_was && in_r1) begin
      reset_hit++;
    end
    reset_was = reset_n;
  end

  final begin
    $display("COVER %m: back to back %0d, at distance two %0d, three %0d, reset in back-to-back hits %0d",
             back_to_back, distance_two, distance_three, reset_hit);
    if (test_name == "hits" && (back_to_back == 0 || distance_two == 0 || distance_three == 0 || reset_hit == 0))
      $error("COVER FAIL: %m missed a hit distance or a reset in back-to-back hits in run %s", test_name);
  end

endmodule

bind bev_scatter bev_bank16_queue_probe u_queue_probe (
  .clk        (clk),
  .reset_n    (reset_n),
  .request_two(request_two),
  .room1      (room1),
  .room2      (room2)
);

bind bev_tile bev_bank16_drain_probe u_drain_probe (
  .clk        (clk),
  .reset_n    (reset_n),
  .busy_next  (busy_next),
  .drain_start(drain_start)
);

bind bev_bank bev_bank16_hit_probe u_hit_probe (
  .clk     (clk),
  .reset_n (reset_n),
  .r0_valid(r0_valid),
  .r1_valid(r1_valid),
  .r2_valid(r2_valid),
  .w1_valid(w1_valid),
  .r0_row  (r0_row),
  .r1_row  (r1_row),
  .r2_row  (r2_row),
  .w1_row  (w1_row)
);
