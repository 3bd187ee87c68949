// Third-order PLL that tracks the filtered tone.
// The phase detector multiplies the tone by the NCO's own phasor and
// normalises the imaginary part by the leading one of a magnitude estimate,
// and the loop filter shifts that error by three programmable gains, rounding
// half up. The accumulators advance rate, frequency and phase at every step,
// but are held at zero after a reset until the detector carries an error built
// only from samples taken after it.
module pnc_pll #(
  parameter int TONE_TAPS = 8
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               adv_q,
  input  logic signed [15:0] filt_i,
  input  logic signed [15:0] filt_q,
  input  logic [4:0]         gain_k1,
  input  logic [4:0]         gain_k2,
  input  logic [4:0]         gain_k3,
  input  logic [15:0]        lock_threshold,
  input  logic [7:0]         lock_length,
  output logic [23:0]        theta,
  output logic [23:0]        freq,
  output logic signed [15:0] phase_error,
  output logic [15:0]        magnitude,
  output logic [7:0]         lock_count,
  output logic               in_lock,
  output logic               acc_run,
  output logic               locked
);

  localparam int PAD = 14 - TONE_TAPS / 2;
  localparam int LOOP_START = PAD + TONE_TAPS + 11;

  logic step_enable;

  assign step_enable = adv_q | rst;

  // PD0 tone and NCO phasor
  logic signed [7:0] table_cos;
  logic signed [7:0] table_sin;

  pnc_sincos u_sincos (
    .index   (theta[23:14]),
    .cos_out (table_cos),
    .sin_out (table_sin)
  );

  logic signed [15:0] tone_i;
  logic signed [15:0] tone_q;
  logic signed [7:0]  nco_cos;
  logic signed [7:0]  nco_sin;

  pnc_step_reg #(
    .WIDTH (48)
  ) u_detect0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({filt_i, filt_q, table_cos, table_sin}),
    .q       ({tone_i, tone_q, nco_cos, nco_sin})
  );

  // PD1 products and magnitude estimate
  logic signed [23:0] i_cos_next;
  logic signed [23:0] q_sin_next;
  logic signed [23:0] q_cos_next;
  logic signed [23:0] i_sin_next;
  logic [16:0]        abs_i;
  logic [16:0]        abs_q;
  logic [16:0]        abs_sum;
  logic [15:0]        mag_next;

  assign i_cos_next = tone_i * nco_cos;
  assign q_sin_next = tone_q * nco_sin;
  assign q_cos_next = tone_q * nco_cos;
  assign i_sin_next = tone_i * nco_sin;
  assign abs_i = tone_i < 0 ? -17'(tone_i) : 17'(tone_i);
  assign abs_q = tone_q < 0 ? -17'(tone_q) : 17'(tone_q);
  assign abs_sum = abs_i + abs_q;
  assign mag_next = 16'(abs_sum >> 1);

  logic signed [23:0] i_cos;
  logic signed [23:0] q_sin;
  logic signed [23:0] q_cos;
  logic signed [23:0] i_sin;
  logic [15:0]        mag1;

  pnc_step_reg #(
    .WIDTH (96),
    .GROUP (48)
  ) u_detect1_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({i_cos_next, q_sin_next, q_cos_next, i_sin_next}),
    .q       ({i_cos, q_sin, q_cos, i_sin})
  );

  pnc_step_reg #(
    .WIDTH (16)
  ) u_detect1_mag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       (mag_next),
    .q       (mag1)
  );

  // PD2 complex sum and leading one
  logic signed [24:0] re_next;
  logic signed [24:0] im_next;
  logic [3:0]         lead_next;

  assign re_next = 25'(i_cos) + 25'(q_sin);
  assign im_next = 25'(q_cos) - 25'(i_sin);

  always_comb begin
    lead_next = '0;
    for (int b = 1; b < 16; b++) begin
      if (mag1[b]) begin
        lead_next = 4'(b);
      end
    end
  end

  logic signed [24:0] re;
  logic signed [24:0] im;
  logic [3:0]         lead;
  logic [15:0]        mag2;

  pnc_step_reg #(
    .WIDTH (50)
  ) u_detect2_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({re_next, im_next}),
    .q       ({re, im})
  );

  pnc_step_reg #(
    .WIDTH (20)
  ) u_detect2_mag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({lead_next, mag1}),
    .q       ({lead, mag2})
  );

  // PD3 normalised error
  logic signed [29:0] im_scaled;
  logic signed [29:0] im_shifted;
  logic signed [15:0] error_next;
  logic               re_pos_next;

  assign im_scaled = {im, 5'b0};
  assign im_shifted = im_scaled >>> lead;

  always_comb begin
    if (im_shifted > 30'sd32767) begin
      error_next = 16'sh7fff;
    end else if (im_shifted < -30'sd32768) begin
      error_next = 16'sh8000;
    end else begin
      error_next = 16'(im_shifted);
    end
  end

  assign re_pos_next = re > 0;

  logic re_pos;

  pnc_step_reg #(
    .WIDTH (33)
  ) u_detect3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({error_next, re_pos_next, mag2}),
    .q       ({phase_error, re_pos, magnitude})
  );

  // Loop start counter
  logic [5:0] step_count;
  logic       filter_run;
  logic       gated_clk_state;

  pnc_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_state)
  );

  always_ff @(posedge gated_clk_state) begin
    if (rst) begin
      step_count <= '0;
    end else if (step_count != 6'(LOOP_START + 1)) begin
      step_count <= step_count + 6'd1;
    end
  end

  assign filter_run = step_count >= 6'(LOOP_START);
  assign acc_run = step_count == 6'(LOOP_START + 1);

  // Lock detector
  logic [16:0] error_abs;

  assign error_abs = phase_error < 0 ? -17'(phase_error) : 17'(phase_error);
  assign in_lock = error_abs < 17'(lock_threshold) && re_pos;

  always_ff @(posedge gated_clk_state) begin
    if (rst) begin
      lock_count <= '0;
    end else if (acc_run) begin
      if (!in_lock) begin
        lock_count <= '0;
      end else if (lock_count != 8'd255) begin
        lock_count <= lock_count + 8'd1;
      end
    end
  end

  assign locked = lock_count >= lock_length;

  // Loop filter LF
  function automatic logic signed [23:0] gain_shift(input logic signed [23:0] value,
                                                   input logic [4:0]         shift);
    logic signed [23:0] partial;
    logic signed [24:0] rounded;

    if (shift == 5'd0) begin
      return value;
    end

    // (value + 2^(shift-1)) >>> shift, taken as one shift less, plus one, then halved
    partial = value >>> (shift - 5'd1);
    rounded = 25'(partial) + 25'sd1;
    return 24'(rounded >>> 1);
  endfunction

  logic signed [23:0] error_wide;
  logic signed [23:0] u1;
  logic signed [23:0] u2;
  logic signed [23:0] u3;
  logic               gated_clk_filter;
  logic               gated_clk_rate;

  assign error_wide = {phase_error, 8'b0};

  pnc_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_filter)
  );

  pnc_clock_gate u_gate_rate (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_rate)
  );

  always_ff @(posedge gated_clk_filter) begin
    if (rst) begin
      u1 <= '0;
      u2 <= '0;
    end else if (filter_run) begin
      u1 <= gain_shift(error_wide, gain_k1);
      u2 <= gain_shift(error_wide, gain_k2);
    end
  end

  always_ff @(posedge gated_clk_rate) begin
    if (rst) begin
      u3 <= '0;
    end else if (filter_run) begin
      u3 <= gain_shift(error_wide, gain_k3);
    end
  end

  // Accumulators ACC
  logic [23:0] rate;
  logic        gated_clk_nco;

  always_ff @(posedge gated_clk_rate) begin
    if (rst) begin
      rate <= '0;
    end else if (acc_run) begin
      rate <= rate + u3;
    end
  end

  pnc_clock_gate u_gate_nco (
    .clk         (clk),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_nco)
  );

  always_ff @(posedge gated_clk_nco) begin
    if (rst) begin
      freq <= '0;
      theta <= '0;
    end else if (acc_run) begin
      freq <= freq + u2 + rate;
      theta <= theta + freq + u1;
    end
  end

endmodule
