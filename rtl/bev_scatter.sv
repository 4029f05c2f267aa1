// Beat slot, per-bank arbiters, crossbar and the eight bank queues at the centre.
module bev_scatter #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // BEAT FROM M2
  input  logic                  beat_write,
  input  logic [48*LANES-1:0]   beat_products,
  input  logic [10*LANES-1:0]   beat_index,
  input  logic [LANES-1:0]      beat_mask,
  input  logic [LANES-1:0]      beat_flip,      // invert bit 0 of channel 0
  input  logic                  beat_last,
  output logic                  beat_ready,     // the buffer has room for a beat this cycle

  // PASS CONTROL
  output logic                  last_left,      // the last beat of a pass left the slot
  output logic                  queues_idle,

  // X1 REGISTERS TO THE TILE
  output logic [7:0]            x1_valid,
  output logic [55:0]           x1_row,
  output logic [383:0]          x1_products
);

  localparam int LANE_WIDTH = 8 + 7 + 48;
  localparam int BEAT_WIDTH = LANE_WIDTH*LANES + LANES + 1;

  // Lane word: {bank one-hot, row, products}.
  logic [LANE_WIDTH*LANES-1:0] write_lanes;
  logic [BEAT_WIDTH-1:0]       write_beat;
  logic [BEAT_WIDTH-1:0]       buffers [2];
  logic [1:0]                  buffer_enable;
  logic [1:0]                  buffer_clock;
  logic                        write_select_q;
  logic                        read_select_q;
  logic [1:0]                  count_q;
  logic [1:0]                  count_next;
  logic                        buffer_full_q;
  logic [BEAT_WIDTH-1:0]       head;
  logic [LANE_WIDTH*LANES-1:0] head_lanes;
  logic [LANES-1:0]            head_mask;
  logic                        head_last;

  logic                        slot_valid_q;
  logic [LANES-1:0]            slot_pending_q;
  logic [LANE_WIDTH*LANES-1:0] slot_lanes_q;
  logic [LANES-1:0]            ahead_none;
  logic [LANES-1:0]            ahead_one;
  logic [LANES-1:0]            lane_room1;
  logic [LANES-1:0]            lane_room2;
  logic                        slot_last_q;
  logic                        slot_clock;
  logic                        slot_enable;
  logic [LANES-1:0]            pending_next;
  logic                        slot_done;
  logic                        load;

  logic [LANES-1:0]            request [8];
  logic [LANES-1:0]            first [8];
  logic [LANES-1:0]            remaining [8];
  logic [LANES-1:0]            second [8];
  logic [7:0]                  request_any;
  logic [7:0]                  request_two;
  logic [LANES-1:0]            granted;
  logic                        full_next;
  logic [7:0]                  write0;
  logic [7:0]                  write1;
  logic [54:0]                 data0 [8];
  logic [54:0]                 data1 [8];
  logic [7:0]                  room1;
  logic [7:0]                  room2;
  logic [7:0]                  queue_idle;

  // BEAT BUFFER
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_lanes[LANE_WIDTH*lane +: 48] = beat_products[48*lane +: 48] ^ 48'(beat_flip[lane]);
      write_lanes[LANE_WIDTH*lane + 48 +: 7] = beat_index[10*lane + 3 +: 7];
      write_lanes[LANE_WIDTH*lane + 55 +: 8] = 8'b1 << beat_index[10*lane +: 3];
    end
  end

  assign write_beat = {beat_last, beat_mask, write_lanes};
  assign count_next = count_q + 2'(beat_write) - 2'(load);
  assign full_next = load ? (count_q == 2'd2) & beat_write : (count_q == 2'd2) | ((count_q == 2'd1) & beat_write);
  assign beat_ready = ~buffer_full_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
      count_q <= '0;
      buffer_full_q <= 1'b0;
    end else begin
      write_select_q <= write_select_q ^ beat_write;
      read_select_q <= read_select_q ^ load;
      count_q <= count_next;
      buffer_full_q <= full_next;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    assign buffer_enable[entry] = (beat_write & (write_select_q == 1'(entry))) | ~reset_n;

    bev_clock_gate u_gate (
      .clk        (clk),
      .enable     (buffer_enable[entry]),
      .test_enable(scan_en),
      .gated_clk  (buffer_clock[entry])
    );

    logic [BEAT_WIDTH-1:0] stored_q;

    always_ff @(posedge buffer_clock[entry]) begin
      stored_q <= write_beat;
    end

    assign buffers[entry] = stored_q;
  end

  assign head = read_select_q ? buffers[1] : buffers[0];
  assign {head_last, head_mask, head_lanes} = head;

  // BANK ARBITERS
  // Each bank grants its two lowest pending lanes while its queue has room.
  // Write enables count requests directly instead of waiting for the priority
  // picks, which only steer the crossbar data.
  for (genvar bank = 0; bank < 8; bank++) begin : g_arbiter
    always_comb begin
      request_two[bank] = 1'b0;
      request_any[bank] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        request[bank][lane] = slot_pending_q[lane] & slot_lanes_q[LANE_WIDTH*lane + 55 + bank];
        request_two[bank] = request_two[bank] | (request_any[bank] & request[bank][lane]);
        request_any[bank] = request_any[bank] | request[bank][lane];
      end
    end

    assign first[bank] = request[bank] & (~request[bank] + 1'b1);
    assign remaining[bank] = request[bank] & ~first[bank];
    assign second[bank] = remaining[bank] & (~remaining[bank] + 1'b1);
    assign write0[bank] = request_any[bank] & room1[bank];
    assign write1[bank] = request_two[bank] & room2[bank];

    // CROSSBAR
    always_comb begin
      data0[bank] = '0;
      data1[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        data0[bank] = data0[bank] | ({55{first[bank][lane]}} & slot_lanes_q[LANE_WIDTH*lane +: 55]);
        data1[bank] = data1[bank] | ({55{second[bank][lane]}} & slot_lanes_q[LANE_WIDTH*lane +: 55]);
      end
    end

    bev_bank_queue u_queue (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .write0     (write0[bank]),
      .write1     (write1[bank]),
      .data0      (data0[bank]),
      .data1      (data1[bank]),
      .room1      (room1[bank]),
      .room2      (room2[bank]),
      .idle       (queue_idle[bank]),
      .x1_valid   (x1_valid[bank]),
      .x1_row     (x1_row[7*bank +: 7]),
      .x1_products(x1_products[48*bank +: 48])
    );
  end

  // LANE GRANTS
  // A lane is granted when at most one pending lane below it targets the same
  // bank and that bank has room. The same-bank pairs are fixed while a beat
  // sits in the slot, so they are registered when the slot loads.
  assign ahead_none[0] = 1'b1;
  assign ahead_one[0] = 1'b0;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_same
    logic [lane-1:0] head_same;
    logic [lane-1:0] same_q;

    always_comb begin
      for (int other = 0; other < lane; other++) begin
        head_same[other] = |(head_lanes[LANE_WIDTH*lane + 55 +: 8] & head_lanes[LANE_WIDTH*other + 55 +: 8]);
      end
    end

    always_ff @(posedge slot_clock) begin
      same_q <= head_same;
    end

    always_comb begin
      ahead_none[lane] = 1'b1;
      ahead_one[lane] = 1'b0;
      for (int other = 0; other < lane; other++) begin
        if (slot_pending_q[other] && same_q[other]) begin
          ahead_one[lane] = ahead_none[lane];
          ahead_none[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_room1[lane] = |(slot_lanes_q[LANE_WIDTH*lane + 55 +: 8] & room1);
      lane_room2[lane] = |(slot_lanes_q[LANE_WIDTH*lane + 55 +: 8] & room2);
      granted[lane] = slot_pending_q[lane] & ((ahead_none[lane] & lane_room1[lane]) | (ahead_one[lane] & lane_room2[lane]));
    end
  end

  // BEAT SLOT
  // The slot reloads in the cycle its last lanes are granted, and a beat with
  // an empty mask leaves one cycle after it is loaded.
  assign pending_next = slot_pending_q & ~granted;
  assign slot_done = pending_next == '0;
  assign load = slot_done & (count_q != 2'd0);
  assign slot_enable = load | ~reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= 1'b0;
      slot_pending_q <= '0;
      last_left <= 1'b0;
    end else begin
      slot_valid_q <= load | ~slot_done;
      slot_pending_q <= load ? head_mask : pending_next;
      last_left <= slot_valid_q & slot_last_q & slot_done;
    end
  end

  bev_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gated_clk  (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot_lanes_q <= head_lanes;
    slot_last_q <= head_last;
  end

  assign queues_idle = &queue_idle;

endmodule
