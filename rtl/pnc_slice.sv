// Delay line and derotators of four lanes (two symbol times, both polarizations)
//
// The lanes pass the slice's delay line while the phases of their two symbol
// times are registered here (I4) and looked up in one sine/cosine table each
// (T1). Phasor and word meet at the same step, and each lane is multiplied by
// the conjugate phasor, rounded and saturated. A word that the delay line
// marks as invalid leaves as zero, and so does every word during a reset.
module pnc_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        adv_q,
  input  logic [63:0] sym_q,
  input  logic [15:0] phase_even,
  input  logic [15:0] phase_odd,
  input  logic [6:0]  delay,
  output logic [63:0] sym_out
);

  logic              phase_clk;
  logic              out_clk;
  logic [9:0]        index_even;
  logic [9:0]        index_odd;
  logic signed [7:0] table_cos_even;
  logic signed [7:0] table_sin_even;
  logic signed [7:0] table_cos_odd;
  logic signed [7:0] table_sin_odd;
  logic signed [7:0] cos_even;
  logic signed [7:0] sin_even;
  logic signed [7:0] cos_odd;
  logic signed [7:0] sin_odd;
  logic [63:0]       delayed;
  logic              delayed_valid;
  logic              multiply_valid;
  logic              sum_valid;
  logic              round_valid;
  logic [63:0]       rotated;
  logic [11:0]       unused_phase_bits;

  // I4 keeps only the table index of each phase
  assign unused_phase_bits = {phase_odd[5:0], phase_even[5:0]};

  // I4 and T1, with the valid bits of M1 to M3
  pnc_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    index_even <= phase_even[15:6];
    index_odd <= phase_odd[15:6];
  end

  pnc_sincos u_table_even (
    .index   (index_even),
    .cos_out (table_cos_even),
    .sin_out (table_sin_even)
  );

  pnc_sincos u_table_odd (
    .index   (index_odd),
    .cos_out (table_cos_odd),
    .sin_out (table_sin_odd)
  );

  always_ff @(posedge phase_clk) begin
    cos_even <= table_cos_even;
    sin_even <= table_sin_even;
    cos_odd <= table_cos_odd;
    sin_odd <= table_sin_odd;
  end

  always_ff @(posedge phase_clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      sum_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      multiply_valid <= delayed_valid;
      sum_valid <= multiply_valid;
      round_valid <= sum_valid;
    end
  end

  // Delay line, P to R
  pnc_delay_line u_delay (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .adv_q      (adv_q),
    .delay      (delay),
    .write_data (sym_q),
    .read_data  (delayed),
    .read_valid (delayed_valid)
  );

  // Lanes 0 and 1 are symbol time 2j, lanes 2 and 3 symbol time 2j+1
  pnc_derotator u_lane0 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .symbol  (delayed[15:0]),
    .cos_in  (cos_even),
    .sin_in  (sin_even),
    .rotated (rotated[15:0])
  );

  pnc_derotator u_lane1 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .symbol  (delayed[31:16]),
    .cos_in  (cos_even),
    .sin_in  (sin_even),
    .rotated (rotated[31:16])
  );

  pnc_derotator u_lane2 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .symbol  (delayed[47:32]),
    .cos_in  (cos_odd),
    .sin_in  (sin_odd),
    .rotated (rotated[47:32])
  );

  pnc_derotator u_lane3 (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .symbol  (delayed[63:48]),
    .cos_in  (cos_odd),
    .sin_in  (sin_odd),
    .rotated (rotated[63:48])
  );

  // O, the sym_out port register
  // It clears in reset as well, so the port is zero from the first reset edge
  // even though the valid bits are still unknown then.
  pnc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (round_valid && !rst) begin
      sym_out <= rotated;
    end else begin
      sym_out <= '0;
    end
  end

endmodule
