// Simulation model of the fakeregfile_128x64 macro (1R1W, 128 words of 64 bits)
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

  logic [63:0] memory [128];
  logic        collision;

  // Masked write
  // An unknown enable or address may hit any word, so every word becomes
  // unknown in four-state simulation.
  always_ff @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int address = 0; address < 128; address++) begin
        memory[address] <= 'x;
      end
    end
  end

  // Synchronous read
  // The macro does not define a read of the word written at the same edge.
  // The model returns unknown data then, and reports an error when the
  // collision is certain.
  assign collision = wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0;

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !collision) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && !$isunknown(waddr_in) && waddr_in == raddr_in) begin
      $error("fakeregfile_128x64: read and write of word %0d at one edge", raddr_in);
    end
  end

endmodule
