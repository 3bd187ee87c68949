// Datapath register that advances at steps, one clock gate per group of bits
module pnc_step_reg #(
  parameter int WIDTH = 64,
  parameter int GROUP = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic            gated_clk;
    logic [SIZE-1:0] value;

    pnc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= d[LOW +: SIZE];
    end

    assign q[LOW +: SIZE] = value;
  end

endmodule
