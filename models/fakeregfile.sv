// Behavioural model of the kit's fakeregfile register files, 64 bits wide and WORDS deep.
module fakeregfile #(
  parameter int WORDS = 128
) (
  output logic [63:0]              rdata_out,
  input  logic [63:0]              wdata_in,
  input  logic [$clog2(WORDS)-1:0] raddr_in,
  input  logic [$clog2(WORDS)-1:0] waddr_in,
  input  logic [63:0]              wmask_in,
  input  logic                     wen_in,
  input  logic                     ren_in,
  input  logic                     wclk,
  input  logic                     rclk
);

  logic [63:0] memory [WORDS];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // The two clocks are taken as one edge. A read of the row that is written
  // at the same edge returns the inverted old word, so that a design relying
  // on it fails in simulation.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
