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
  logic              test_mode_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // Test-mode bypass as kit cells: rst = test_mode ? !rst_n : !stage.
  // Synthesis would otherwise merge the select into shared gates, where
  // case analysis on test_mode can no longer cut the pin's direct path.
  INVx1_ASAP7_75t_L u_test_mode_n (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AOI22xp5_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (test_mode_n),
    .B2 (stage[STAGES-1]),
    .Y  (rst)
  );

endmodule
