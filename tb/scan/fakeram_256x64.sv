// fakeram_256x64 for scan shift: no chain passes through the memory, so its
// output stays unknown and nothing in a chain may depend on it
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  assign rd_out = 'x;

endmodule
