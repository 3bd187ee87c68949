// Simulation model of the fakeram_256x64 macro (single port, 256 words of 64 bits)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  // Write, or synchronous read
  // An unknown enable, write enable or address may touch any word, so every
  // word becomes unknown. The output is not defined after a write, and holds
  // while the macro is disabled.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b0) begin
        for (int address = 0; address < 256; address++) begin
          memory[address] <= 'x;
        end
      end
      rd_out <= 'x;
    end
  end

endmodule
