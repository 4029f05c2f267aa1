// Accumulator tile: eight banks around their macros and the drain that empties them.
module bev_tile (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [7:0]   x1_valid,
  input  logic [55:0]  x1_row,
  input  logic [383:0] x1_products,
  output logic         banks_idle,

  input  logic         drain_start,
  input  logic [3:0]   drain_shift,
  output logic         drain_busy,
  output logic         drain_done,
  output logic [63:0]  drain_sum,
  output logic         clearing,

  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [255:0] dr_data,
  output logic         dr_last
);

  logic [7:0]   busy_next;
  logic         read_enable;
  logic [6:0]   read_row;
  logic         clear_enable;
  logic [6:0]   clear_row;
  logic         capture;
  logic         accumulate;
  logic [255:0] bank_bytes;
  logic [511:0] bank_sums;

  // BANKS
  for (genvar b = 0; b < 8; b++) begin : g_bank
    bev_bank u_bank (
      .clk         (clk),
      .reset_n     (reset_n),
      .scan_en     (scan_en),
      .x1_valid    (x1_valid[b]),
      .x1_row      (x1_row[7*b +: 7]),
      .x1_products (x1_products[48*b +: 48]),
      .busy_next   (busy_next[b]),
      .read_enable (read_enable),
      .read_row    (read_row),
      .clear_enable(clear_enable),
      .clear_row   (clear_row),
      .capture     (capture),
      .accumulate  (accumulate),
      .drain_start (drain_start),
      .drain_shift (drain_shift),
      .drain_bytes (bank_bytes[32*b +: 32]),
      .drain_sums  (bank_sums[64*b +: 64])
    );
  end

  // IDLE FLAG
  // Registered from the stage before each one it covers, so it is exact in
  // the cycle it is seen.
  always_ff @(posedge clk) begin
    if (!reset_n)
      banks_idle <= 1'b1;
    else
      banks_idle <= ~|busy_next;
  end

  // DRAIN
  bev_drain u_drain (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .drain_start (drain_start),
    .drain_busy  (drain_busy),
    .drain_done  (drain_done),
    .drain_sum   (drain_sum),
    .clearing    (clearing),
    .read_enable (read_enable),
    .read_row    (read_row),
    .clear_enable(clear_enable),
    .clear_row   (clear_row),
    .capture     (capture),
    .accumulate  (accumulate),
    .bank_bytes  (bank_bytes),
    .bank_sums   (bank_sums),
    .dr_valid    (dr_valid),
    .dr_ready    (dr_ready),
    .dr_data     (dr_data),
    .dr_last     (dr_last)
  );

endmodule
