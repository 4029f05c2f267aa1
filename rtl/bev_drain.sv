// Drain row sequencer, clear walk, drain sum and output FIFO of the tile.
module bev_drain (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         drain_start,
  output logic         drain_busy,
  output logic         drain_done,
  output logic [63:0]  drain_sum,
  output logic         clearing,

  output logic         read_enable,
  output logic [6:0]   read_row,
  output logic         clear_enable,
  output logic [6:0]   clear_row,
  output logic         capture,
  output logic         accumulate,
  input  logic [255:0] bank_bytes,
  input  logic [511:0] bank_sums,

  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [255:0] dr_data,
  output logic         dr_last
);

  localparam int CREDITS = 5;

  logic        reading;
  logic [2:0]  reserved;                // reads issued and not yet popped
  logic        issue;
  logic        issue_last;
  logic        accumulate_last;
  logic        push;
  logic        push_last;
  logic        pop;
  logic        sum_last;
  logic        half_clk;
  logic        sum_clk;
  logic [127:0] half_next;
  logic [127:0] half_sums;              // banks 0 to 3, then banks 4 to 7
  logic [63:0] sum_next;

  // ROW SEQUENCER
  // A read is issued only against a free FIFO entry, counting the reads on
  // their way. A beat taken in this cycle frees its entry at once, so five
  // entries cover the loop from issue to pop.
  // The row of a read is in read_row while read_enable is high, and read_row
  // steps at the edge that ends the read.
  assign issue = (reading | drain_start) & ((reserved != 3'(CREDITS)) | pop);
  assign issue_last = issue & (read_enable ? read_row == 7'd126 : read_row == 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      reserved <= 3'd0;
      read_enable <= 1'b0;
      read_row <= 7'd0;
    end else begin
      reading <= (reading | drain_start) & ~issue_last;
      reserved <= reserved + 3'(issue) - 3'(pop);
      read_enable <= issue;
      if (read_enable)
        read_row <= read_row + 7'd1;
    end
  end

  // CLEAR WALK AND CLEAR ON READ
  // The reset value of clear_enable writes row 0 during reset, so the walk
  // ends exactly 128 cycles after reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clearing <= 1'b1;
      clear_enable <= 1'b1;
      clear_row <= 7'd0;
    end else if (clearing) begin
      clearing <= ~&clear_row;
      clear_enable <= ~&clear_row;
      clear_row <= clear_row + 7'd1;
    end else begin
      clear_enable <= read_enable;
      clear_row <= read_row;
    end
  end

  // DRAIN PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture <= 1'b0;
      accumulate <= 1'b0;
      accumulate_last <= 1'b0;
      push <= 1'b0;
      push_last <= 1'b0;
      sum_last <= 1'b0;
      drain_done <= 1'b0;
      drain_busy <= 1'b0;
    end else begin
      capture <= read_enable;
      accumulate <= capture;
      accumulate_last <= capture & (&clear_row);
      push <= accumulate;
      push_last <= accumulate_last;
      sum_last <= push_last;
      drain_done <= sum_last;
      drain_busy <= (drain_busy | drain_start) & ~sum_last;
    end
  end

  // DRAIN SUM
  // The bank sums are final in the cycle after the last word is added, which
  // is the cycle in which the last beat is pushed. The banks stretch along the
  // whole SRAM row, so each half of the row is added first and the two halves
  // a cycle later, which keeps the sum inside one clock period.
  always_comb begin
    half_next = 128'd0;
    for (int h = 0; h < 2; h++) begin
      for (int b = 4 * h; b < 4 * h + 4; b++) begin
        for (int k = 0; k < 4; k++)
          half_next[64*h + 16*k +: 16] = half_next[64*h + 16*k +: 16] + bank_sums[64*b + 16*k +: 16];
      end
    end
  end

  bev_clock_gate u_half_gate (
    .clk        (clk),
    .enable     (push_last | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk) begin
    if (!reset_n)
      half_sums <= 128'd0;
    else
      half_sums <= half_next;
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      sum_next[16*k +: 16] = half_sums[16*k +: 16] + half_sums[64 + 16*k +: 16];
  end

  bev_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_last | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!reset_n)
      drain_sum <= 64'd0;
    else
      drain_sum <= sum_next;
  end

  // OUTPUT FIFO
  bev_drain_fifo u_fifo (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .push     (push),
    .push_data(bank_bytes),
    .push_last(push_last),
    .pop      (pop),
    .dr_valid (dr_valid),
    .dr_ready (dr_ready),
    .dr_data  (dr_data),
    .dr_last  (dr_last)
  );

endmodule
