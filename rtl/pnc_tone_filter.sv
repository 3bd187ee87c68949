// Pad chain and symmetric low-pass filter of the tone sample.
// The pad delays the sample so that both symbol and tone paths are equally
// long at the nominal delay, whatever the tap count. Mirrored taps are added
// first, so each unique coefficient needs one multiplier per component, and
// the products are summed in two halves of up to four before the rounding.
module pnc_tone_filter #(
  parameter int TONE_TAPS = 8
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst,
  input  logic               adv_q,
  input  logic signed [11:0] tone_i,
  input  logic signed [11:0] tone_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]        coef,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [15:0] filt_i,
  output logic signed [15:0] filt_q
);

  localparam int HALF = TONE_TAPS / 2;
  localparam int UNIQUE = (TONE_TAPS + 1) / 2;
  localparam int LOW_COUNT = (UNIQUE < 4) ? UNIQUE : 4;
  localparam int HIGH_COUNT = UNIQUE - LOW_COUNT;
  localparam int PAD = 14 - HALF;
  localparam int LINE = PAD + TONE_TAPS;

  logic step_enable;

  assign step_enable = adv_q | rst;

  tone_taps_range : assert property (@(posedge clk) TONE_TAPS >= 4 && TONE_TAPS <= 16);

  // Pad registers, then the tap line d_0 .. d_(T-1)
  logic [LINE-1:0][23:0] line;
  logic [LINE-1:0][23:0] line_next;

  assign line_next = {line[LINE-2:0], tone_i, tone_q};

  pnc_step_reg #(
    .WIDTH (24 * LINE),
    .GROUP (48)
  ) u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       (line_next),
    .q       (line)
  );

  logic signed [11:0] tap_i [TONE_TAPS];
  logic signed [11:0] tap_q [TONE_TAPS];

  for (genvar k = 0; k < TONE_TAPS; k++) begin : g_tap
    assign tap_i[k] = line[PAD + k][23:12];
    assign tap_q[k] = line[PAD + k][11:0];
  end

  // F1 pre-adders
  logic [UNIQUE-1:0][25:0] folded;
  logic [UNIQUE-1:0][25:0] folded_next;

  for (genvar i = 0; i < HALF; i++) begin : g_fold
    logic signed [12:0] sum_i;
    logic signed [12:0] sum_q;

    assign sum_i = 13'(tap_i[i]) + 13'(tap_i[TONE_TAPS-1-i]);
    assign sum_q = 13'(tap_q[i]) + 13'(tap_q[TONE_TAPS-1-i]);
    assign folded_next[i] = {sum_i, sum_q};
  end

  if (UNIQUE > HALF) begin : g_centre
    assign folded_next[HALF] = {13'(tap_i[HALF]), 13'(tap_q[HALF])};
  end

  pnc_step_reg #(
    .WIDTH (26 * UNIQUE),
    .GROUP (52)
  ) u_folded (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       (folded_next),
    .q       (folded)
  );

  // F2 products
  logic [UNIQUE-1:0][49:0] product;
  logic [UNIQUE-1:0][49:0] product_next;

  for (genvar i = 0; i < UNIQUE; i++) begin : g_multiply
    logic signed [12:0] a_i;
    logic signed [12:0] a_q;
    logic signed [11:0] weight;
    logic signed [24:0] m_i;
    logic signed [24:0] m_q;

    assign a_i = folded[i][25:13];
    assign a_q = folded[i][12:0];
    assign weight = coef[12*i +: 12];
    assign m_i = a_i * weight;
    assign m_q = a_q * weight;
    assign product_next[i] = {m_i, m_q};
  end

  pnc_step_reg #(
    .WIDTH (50 * UNIQUE),
    .GROUP (50)
  ) u_product (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       (product_next),
    .q       (product)
  );

  // F3 partial sums g_0 and g_1
  logic signed [24:0] term_i [UNIQUE];
  logic signed [24:0] term_q [UNIQUE];

  for (genvar i = 0; i < UNIQUE; i++) begin : g_term
    assign term_i[i] = product[i][49:25];
    assign term_q[i] = product[i][24:0];
  end

  logic signed [26:0] low_i;
  logic signed [26:0] low_q;
  logic signed [26:0] low_next_i;
  logic signed [26:0] low_next_q;

  always_comb begin
    low_next_i = '0;
    low_next_q = '0;
    for (int i = 0; i < LOW_COUNT; i++) begin
      low_next_i += 27'(term_i[i]);
      low_next_q += 27'(term_q[i]);
    end
  end

  pnc_step_reg #(
    .WIDTH (54)
  ) u_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({low_next_i, low_next_q}),
    .q       ({low_i, low_q})
  );

  logic signed [26:0] high_i;
  logic signed [26:0] high_q;

  if (HIGH_COUNT > 0) begin : g_high
    logic signed [26:0] high_next_i;
    logic signed [26:0] high_next_q;

    always_comb begin
      high_next_i = '0;
      high_next_q = '0;
      for (int i = LOW_COUNT; i < UNIQUE; i++) begin
        high_next_i += 27'(term_i[i]);
        high_next_q += 27'(term_q[i]);
      end
    end

    pnc_step_reg #(
      .WIDTH (54)
    ) u_high (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (step_enable),
      .d       ({high_next_i, high_next_q}),
      .q       ({high_i, high_q})
    );
  end else begin : g_no_high
    assign high_i = '0;
    assign high_q = '0;
  end

  // F4 rounding and saturation
  function automatic logic signed [15:0] round_saturate(input logic signed [26:0] low,
                                                       input logic signed [26:0] high);
    logic signed [27:0] total;
    logic signed [21:0] scaled;

    total = 28'(low) + 28'(high) + 28'sd32;
    scaled = 22'(total >>> 6);
    if (scaled > 22'sd32767) begin
      return 16'sh7fff;
    end
    if (scaled < -22'sd32768) begin
      return 16'sh8000;
    end
    return 16'(scaled);
  endfunction

  logic signed [15:0] result_i;
  logic signed [15:0] result_q;

  assign result_i = round_saturate(low_i, high_i);
  assign result_q = round_saturate(low_q, high_q);

  pnc_step_reg #(
    .WIDTH (32)
  ) u_output (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (step_enable),
    .d       ({result_i, result_q}),
    .q       ({filt_i, filt_q})
  );

endmodule
