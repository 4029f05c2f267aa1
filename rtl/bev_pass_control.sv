// Pass state, drain start, status and the events sent to the register block.
module bev_pass_control (
  input  logic        clk,
  input  logic        reset_n,

  // INPUT SIDE
  input  logic        beat_taken,
  input  logic        last_taken,
  output logic        input_blocked,

  // FLUSH AND DRAIN
  input  logic        last_left,
  input  logic        queues_idle,
  input  logic        banks_idle,
  input  logic        clearing,
  output logic        drain_start,
  input  logic        drain_busy,
  input  logic        drain_done,
  input  logic        mismatch,

  // STATUS AND EVENTS
  output logic [2:0]  status,            // {clearing, draining, busy}
  output logic [31:0] pass_count,
  output logic        pass_done_event,   // held two core cycles
  output logic        mismatch_event     // held two core cycles
);

  logic pass_open_q;
  logic closed_q;
  logic flushing_q;
  logic idle_seen_q;
  logic idle_now;
  logic start_next;
  logic clear_seen_q;
  logic cleared_q;
  logic clearing_q;
  logic done_first_q;
  logic done_second_q;
  logic mismatch_first_q;
  logic mismatch_second_q;

  // TILE CLEAR AFTER RESET
  // Input stays blocked until the tile has been seen clearing and then done,
  // so a clear that starts a cycle after reset cannot let a beat through.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_seen_q <= 1'b0;
      cleared_q <= 1'b0;
      clearing_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_seen_q | clearing;
      cleared_q <= cleared_q | (clear_seen_q & ~clearing);
      clearing_q <= clearing;
    end
  end

  // PASS STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_open_q <= 1'b0;
      closed_q <= 1'b0;
    end else begin
      pass_open_q <= (pass_open_q | beat_taken) & ~drain_done;
      closed_q <= (closed_q | last_taken) & ~drain_done;
    end
  end

  assign input_blocked = closed_q | ~cleared_q;

  // DRAIN START
  // The idle condition must hold on two consecutive cycles, which also covers
  // an entry moving from X1 into the tile if banks_idle is registered there.
  assign idle_now = flushing_q & queues_idle & banks_idle;
  assign start_next = idle_now & idle_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flushing_q <= 1'b0;
      idle_seen_q <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      flushing_q <= (flushing_q | last_left) & ~start_next;
      idle_seen_q <= idle_now & ~start_next;
      drain_start <= start_next;
    end
  end

  // COMPARE RESULT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_count <= '0;
      done_first_q <= 1'b0;
      done_second_q <= 1'b0;
      mismatch_first_q <= 1'b0;
      mismatch_second_q <= 1'b0;
    end else begin
      pass_count <= pass_count + 32'(done_first_q);
      done_first_q <= drain_done;
      done_second_q <= done_first_q;
      mismatch_first_q <= drain_done & mismatch;
      mismatch_second_q <= mismatch_first_q;
    end
  end

  assign pass_done_event = done_first_q | done_second_q;
  assign mismatch_event = mismatch_first_q | mismatch_second_q;
  assign status = {clearing_q, drain_busy, pass_open_q};

endmodule
