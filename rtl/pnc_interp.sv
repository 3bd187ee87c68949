// Phase of each symbol time from the NCO phase and frequency.
// Symbol time k sits m_k/128 of a cycle from the tone sample that the NCO
// phase belongs to, where m_k includes the programmable fractional delay and,
// for an even tap count, the half cycle of the filter's group delay. The phase
// is extrapolated by the frequency times m_k.
module pnc_interp #(
  parameter int TONE_TAPS = 8
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         adv_q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  theta,
  input  logic [23:0]  freq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   frac_delay,
  output logic [127:0] symbol_phase
);

  localparam int HALF_CYCLE = (TONE_TAPS % 2 == 0) ? 64 : 0;

  // I1 phase and frequency
  // Nothing here has a reset, so the clock gates follow adv_q alone.
  logic [15:0]        phase1;
  logic signed [15:0] freq1;

  pnc_step_reg #(
    .WIDTH (32)
  ) u_stage1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (adv_q),
    .d       ({theta[23:8], freq[23:8]}),
    .q       ({phase1, freq1})
  );

  // I2 phase steps f * m_k
  logic [7:0][15:0] step_next;

  for (genvar k = 0; k < 8; k++) begin : g_step
    logic signed [8:0]  offset;
    logic signed [24:0] product;

    assign offset = 9'(16 * k - 56 - HALF_CYCLE) - 9'(frac_delay);
    assign product = freq1 * offset;

    // Phases wrap at 2^16, so bits 22:7 of the product are all that is kept
    assign step_next[k] = 16'(product >>> 7);
  end

  logic [15:0]      phase2;
  logic [7:0][15:0] step;

  pnc_step_reg #(
    .WIDTH (144),
    .GROUP (48)
  ) u_stage2 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (adv_q),
    .d       ({step_next, phase1}),
    .q       ({step, phase2})
  );

  // I3 symbol phases
  logic [7:0][15:0] phase_next;

  for (genvar k = 0; k < 8; k++) begin : g_phase
    assign phase_next[k] = phase2 + step[k];
  end

  pnc_step_reg #(
    .WIDTH (128)
  ) u_stage3 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (adv_q),
    .d       (phase_next),
    .q       (symbol_phase)
  );

endmodule
