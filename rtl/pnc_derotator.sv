// One lane's derotation by the conjugate phasor, with rounding and saturation
module pnc_derotator (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst,
  input  logic              adv_q,
  input  logic       [15:0] symbol,
  input  logic signed [7:0] cos_in,
  input  logic signed [7:0] sin_in,
  output logic       [15:0] rotated
);

  logic                multiply_clk;
  logic                sum_clk;
  logic signed [7:0]   symbol_i;
  logic signed [7:0]   symbol_q;
  logic signed [15:0]  i_cos;
  logic signed [15:0]  q_sin;
  logic signed [15:0]  q_cos;
  logic signed [15:0]  i_sin;
  logic signed [16:0]  real_sum;
  logic signed [16:0]  imag_sum;
  logic        [7:0]   real_out;
  logic        [7:0]   imag_out;

  // Divide by 128, ties away from zero, then clip to -127..127. The floor of
  // value / 128 goes up by one when the dropped bits reach one half, which for
  // a negative value must be more than one half.
  function automatic logic [7:0] round_saturate(input logic signed [16:0] value);
    logic               round_up;
    logic signed [10:0] rounded;
    round_up = value[6] && (!value[16] || value[5:0] != 6'd0);
    rounded = $signed({value[16], value[16:7]}) + $signed({10'd0, round_up});
    if (rounded > 11'sd127) begin
      round_saturate = 8'sd127;
    end else if (rounded < -11'sd127) begin
      round_saturate = -8'sd127;
    end else begin
      round_saturate = rounded[7:0];
    end
  endfunction

  assign symbol_i = symbol[15:8];
  assign symbol_q = symbol[7:0];

  // M1 products
  pnc_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    i_cos <= symbol_i * cos_in;
    q_sin <= symbol_q * sin_in;
    q_cos <= symbol_q * cos_in;
    i_sin <= symbol_i * sin_in;
  end

  // M2 sums and M3 rounding
  pnc_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    real_sum <= i_cos + q_sin;
    imag_sum <= q_cos - i_sin;
    real_out <= round_saturate(real_sum);
    imag_out <= round_saturate(imag_sum);
  end

  assign rotated = {real_out, imag_out};

endmodule
