// Symbol port register and the sum of all sixteen lanes into one tone sample
module pnc_input (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               adv_q,
  input  logic [255:0]       sym_in,
  output logic [255:0]       sym_q,
  output logic signed [11:0] tone_i,
  output logic signed [11:0] tone_q
);

  logic step_enable;

  assign step_enable = adv_q | rst;

  // Port register P and partial sums S1, one pair per slice
  logic signed [9:0] part_i [4];
  logic signed [9:0] part_q [4];

  for (genvar j = 0; j < 4; j++) begin : g_slice
    logic signed [9:0] sum_i;
    logic signed [9:0] sum_q;

    pnc_step_reg #(
      .WIDTH (64)
    ) u_port (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (step_enable),
      .d       (sym_in[64*j +: 64]),
      .q       (sym_q[64*j +: 64])
    );

    always_comb begin
      sum_i = '0;
      sum_q = '0;
      for (int lane = 0; lane < 4; lane++) begin
        sum_i += 10'(signed'(sym_q[64*j + 16*lane + 8 +: 8]));
        sum_q += 10'(signed'(sym_q[64*j + 16*lane +: 8]));
      end
    end

    pnc_step_reg #(
      .WIDTH (20)
    ) u_part (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (step_enable),
      .d       ({sum_i, sum_q}),
      .q       ({part_i[j], part_q[j]})
    );
  end

  // Tone sample S2
  logic signed [11:0] total_i;
  logic signed [11:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int j = 0; j < 4; j++) begin
      total_i += 12'(part_i[j]);
      total_q += 12'(part_q[j]);
    end
  end

  pnc_step_reg #(
    .WIDTH (24)
  ) u_tone (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({total_i, total_q}),
    .q       ({tone_i, tone_q})
  );

endmodule
