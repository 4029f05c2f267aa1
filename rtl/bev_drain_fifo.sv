// Five-entry drain output FIFO whose head register drives the drain port.
module bev_drain_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_last,
  output logic         pop,

  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [255:0] dr_data,
  output logic         dr_last
);

  logic         head_clk;
  logic         head_valid;
  logic [3:0]   entry_clk;
  logic [255:0] entry_data [4];
  logic         entry_last [4];
  logic [2:0]   write_pointer;           // bit 2 tells a full store from an empty one
  logic [2:0]   read_pointer;
  logic         store_empty;
  logic         head_free;
  logic         head_load;
  logic         store_write;

  // CONTROL
  assign store_empty = write_pointer == read_pointer;
  assign pop = head_valid & dr_ready;
  assign head_free = ~head_valid | pop;
  assign head_load = head_free & (push | ~store_empty);
  assign store_write = push & ~(head_free & store_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (head_free)
        head_valid <= push | ~store_empty;
      if (store_write)
        write_pointer <= write_pointer + 3'd1;
      if (head_free && !store_empty)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // STORE
  for (genvar i = 0; i < 4; i++) begin : g_entry
    bev_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((store_write & (write_pointer[1:0] == i)) | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [255:0] data;
    logic         last;

    always_ff @(posedge entry_clk[i]) begin
      data <= push_data;
      last <= push_last;
    end

    assign entry_data[i] = data;
    assign entry_last[i] = last;
  end

  // HEAD REGISTER
  bev_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load | ~reset_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!reset_n)
      dr_last <= 1'b0;
    else if (store_empty)
      dr_last <= push_last;
    else
      dr_last <= entry_last[read_pointer[1:0]];
  end

  always_ff @(posedge head_clk) begin
    if (store_empty)
      dr_data <= push_data;
    else
      dr_data <= entry_data[read_pointer[1:0]];
  end

  // The valid output is forced low in reset, so no beat is offered while the
  // logic behind it is reset.
  assign dr_valid = head_valid & reset_n;

endmodule
