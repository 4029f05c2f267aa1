// Eight-entry bank queue with two write ports, popping one entry a cycle into X1.
module bev_bank_queue (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // WRITE PORTS FROM THE ARBITER
  input  logic        write0,
  input  logic        write1,            // only with write0
  input  logic [54:0] data0,             // {row, products}
  input  logic [54:0] data1,
  output logic        room1,             // at least one free entry, pops seen a cycle late
  output logic        room2,
  output logic        idle,              // no entry in the queue or X1

  // X1 REGISTER
  output logic        x1_valid,
  output logic [6:0]  x1_row,
  output logic [47:0] x1_products
);

  logic [54:0] entries [8];
  logic [7:0]  entry_enable;
  logic [7:0]  entry_clock;
  logic [7:0]  entry_port1;
  logic [2:0]  write_pointer_q;
  logic [2:0]  write_pointer1;
  logic [2:0]  read_pointer_q;
  logic [3:0]  count_q;
  logic [3:0]  count_next;
  logic [3:0]  remaining;
  logic        room1_next;
  logic        room2_next;
  logic        pop;

  assign pop = count_q != 4'd0;
  assign write_pointer1 = write_pointer_q + 3'd1;
  assign count_next = count_q + 4'(write0) + 4'(write1) - 4'(pop);

  // Room is decided from the count after this pop, with the late write
  // enables only selecting among three early compares.
  assign remaining = count_q - 4'(pop);
  assign room1_next = write1 ? remaining <= 4'd5 : write0 ? remaining <= 4'd6 : remaining <= 4'd7;
  assign room2_next = write1 ? remaining <= 4'd4 : write0 ? remaining <= 4'd5 : remaining <= 4'd6;

  // POINTERS AND ROOM
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      room1 <= 1'b1;
      room2 <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(write0) + 3'(write1);
      read_pointer_q <= read_pointer_q + 3'(pop);
      count_q <= count_next;
      room1 <= room1_next;
      room2 <= room2_next;
    end
  end

  // ENTRIES
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign entry_port1[entry] = write1 & (write_pointer1 == 3'(entry));
    assign entry_enable[entry] = (write0 & (write_pointer_q == 3'(entry))) | entry_port1[entry] | ~reset_n;

    bev_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable[entry]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[entry])
    );

    logic [54:0] stored_q;

    always_ff @(posedge entry_clock[entry]) begin
      stored_q <= entry_port1[entry] ? data1 : data0;
    end

    assign entries[entry] = stored_q;
  end

  // X1 OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      {x1_row, x1_products} <= entries[read_pointer_q];
    end
  end

  assign idle = ~pop & ~x1_valid;

endmodule
