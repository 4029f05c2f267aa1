// One accumulator bank: transport stage, read-modify-write pipeline with forwarding, drain scaling and sums.
module bev_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        x1_valid,
  input  logic [6:0]  x1_row,
  input  logic [47:0] x1_products,
  output logic        busy_next,        // an entry will be in X2 to R2 after the next edge

  input  logic        read_enable,      // drain read of read_row
  input  logic [6:0]  read_row,
  input  logic        clear_enable,     // zero write of clear_row
  input  logic [6:0]  clear_row,
  input  logic        capture,          // the macro was read for the drain at the last edge
  input  logic        accumulate,       // R1 holds a drained word
  input  logic        drain_start,
  input  logic [3:0]  drain_shift,
  output logic [31:0] drain_bytes,      // registered, one cycle after accumulate
  output logic [63:0] drain_sums
);

  logic        pipeline_clk;
  logic        drain_clk;

  logic        x2_valid;
  logic [6:0]  x2_row;
  logic [47:0] x2_products;

  logic        r0_valid;
  logic [6:0]  r0_row;
  logic [47:0] r0_products;

  logic        r1_valid;
  logic [6:0]  r1_row;
  logic [47:0] r1_products;
  logic        r1_forward;               // R2 holds a newer word of this row
  logic [63:0] r1_base;                  // newest word of the row, not counting R2

  logic        r2_valid;
  logic [6:0]  r2_row;
  logic [63:0] r2_result;

  logic        w1_valid;
  logic [6:0]  w1_row;
  logic [63:0] w1_word;

  logic        sram_read_enable;
  logic [6:0]  sram_read_address;
  logic [63:0] sram_read_data;
  logic        sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;

  logic        newer_in_r1;
  logic        newer_in_r2;
  logic        newer_in_w1;
  logic [63:0] base_next;
  logic [63:0] addend;
  logic [63:0] result_next;
  logic [3:0]  shift_amount;
  logic [31:0] bytes_next;
  logic [63:0] sums_next;

  // CLOCK GATES
  bev_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (x1_valid | x2_valid | r0_valid | r1_valid | r2_valid | capture | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  bev_clock_gate u_drain_gate (
    .clk        (clk),
    .enable     (accumulate | drain_start | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (drain_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x2_valid <= 1'b0;
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      w1_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
      r0_valid <= x2_valid;
      r1_valid <= r0_valid;
      r2_valid <= r1_valid;
      w1_valid <= r2_valid;
    end
  end

  assign busy_next = x1_valid | x2_valid | r0_valid | r1_valid;

  // MACRO
  assign sram_read_enable = x2_valid | read_enable;
  assign sram_read_address = read_enable ? read_row : x2_row;
  assign sram_write_enable = r2_valid | clear_enable;
  assign sram_write_address = clear_enable ? clear_row : r2_row;
  assign sram_write_data = clear_enable ? 64'd0 : r2_result;

  bev_sram u_sram (
    .clk          (clk),
    .read_enable  (sram_read_enable),
    .read_address (sram_read_address),
    .read_data    (sram_read_data),
    .write_enable (sram_write_enable),
    .write_address(sram_write_address),
    .write_data   (sram_write_data)
  );

  // ROW COMPARE
  // The read made as an entry enters R0 misses the words in R1, R2 and W1,
  // and W1 was written at the read's own edge. The R2 and W1 words are merged
  // into R1 here, so only the R1 match is left in the adder loop.
  assign newer_in_r1 = r1_valid & (r1_row == r0_row);
  assign newer_in_r2 = r2_valid & (r2_row == r0_row);
  assign newer_in_w1 = w1_valid & (w1_row == r0_row);

  always_comb begin
    if (newer_in_r2)
      base_next = r2_result;
    else if (newer_in_w1)
      base_next = w1_word;
    else
      base_next = sram_read_data;
  end

  // ACCUMULATE
  assign addend = r1_forward ? r2_result : r1_base;

  always_comb begin
    for (int k = 0; k < 4; k++)
      result_next[16*k +: 16] = addend[16*k +: 16] + 16'(signed'(r1_products[12*k +: 12]));
  end

  // PIPELINE REGISTERS
  always_ff @(posedge pipeline_clk) begin
    x2_row <= x1_row;
    x2_products <= x1_products;

    r0_row <= x2_row;
    r0_products <= x2_products;

    r1_row <= r0_row;
    r1_products <= r0_products;
    r1_forward <= newer_in_r1;
    r1_base <= base_next;

    r2_row <= r1_row;
    r2_result <= result_next;

    w1_row <= r2_row;
    w1_word <= r2_result;
  end

  // DRAIN SCALING
  // Each bank keeps its own copy of the shift, so no wire from the centre
  // fans out to the scaling logic.
  always_ff @(posedge drain_clk) begin
    if (drain_start)
      shift_amount <= drain_shift;
  end

  for (genvar k = 0; k < 4; k++) begin : g_scale
    bev_bank_scale u_scale (
      .value (r1_base[16*k +: 16]),
      .shift (shift_amount),
      .result(bytes_next[8*k +: 8])
    );
  end

  always_ff @(posedge drain_clk) begin
    drain_bytes <= bytes_next;
  end

  // DRAIN SUMS
  always_comb begin
    for (int k = 0; k < 4; k++)
      sums_next[16*k +: 16] = drain_sums[16*k +: 16] + r1_base[16*k +: 16];
  end

  always_ff @(posedge drain_clk) begin
    if (!reset_n || drain_start)
      drain_sums <= 64'd0;
    else
      drain_sums <= sums_next;
  end

endmodule
