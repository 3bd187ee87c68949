// Reset synchronizer: asserts at once, releases after STAGES edges
module pnc_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Scan controls the reset straight from the pin in test mode
  assign rst = test_mode ? !rst_n : !stage[STAGES-1];

endmodule
