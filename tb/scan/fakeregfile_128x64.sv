// fakeregfile_128x64 for scan shift: no chain passes through the memory, so
// its output stays unknown and nothing in a chain may depend on it
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  assign rdata_out = 'x;

endmodule
