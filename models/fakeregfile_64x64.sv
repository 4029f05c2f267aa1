// The fakeregfile_64x64 macro with the pins of its LEF view, on the shared model.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  fakeregfile #(.WORDS(64)) u_model (.*);

endmodule
