// Pilot-tone phase-noise canceller, top level
module pnc #(
  parameter int TONE_TAPS = 16
) (
  // Core clock, reset and symbols
  input  logic         clk,
  input  logic         rst_n,
  input  logic         adv_en,
  input  logic [255:0] sym_in,
  output logic [255:0] sym_out,

  // Configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  logic rst;
  logic adv_q;

  // Configuration in force
  logic [6:0]  delay;
  logic [6:0]  frac_delay;
  logic [4:0]  gain_k1;
  logic [4:0]  gain_k2;
  logic [4:0]  gain_k3;
  logic [15:0] lock_threshold;
  logic [7:0]  lock_length;
  logic [7:0]  decimation;
  logic [7:0]  post;
  logic        trigger_on_loss;
  logic [95:0] coef;

  // Ring link
  logic        link_reset;
  logic        apply_request;
  logic        apply_ack;
  logic        config_needed;
  logic [6:0]  xfer_delay;
  logic [6:0]  xfer_frac_delay;
  logic [4:0]  xfer_gain_k1;
  logic [4:0]  xfer_gain_k2;
  logic [4:0]  xfer_gain_k3;
  logic [15:0] xfer_lock_threshold;
  logic [7:0]  xfer_lock_length;
  logic [7:0]  xfer_decimation;
  logic [7:0]  xfer_post;
  logic        xfer_trigger_on_loss;
  logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef;
  logic        command_request;
  logic        command_ack;
  logic [1:0]  xfer_command;
  logic        fetch_request;
  logic        fetch_ack;
  logic [2:0]  xfer_fetch_kind;
  logic [7:0]  xfer_fetch_address;
  logic [63:0] fetch_word;
  logic        fetch_not_frozen;

  // Loop state
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic signed [15:0] filt_i;
  logic signed [15:0] filt_q;
  logic [23:0]        theta;
  logic [23:0]        freq;
  logic signed [15:0] phase_error;
  logic [15:0]        magnitude;
  logic [7:0]         lock_count;
  logic               in_lock;
  logic               acc_run;
  logic               locked;

  // History
  logic [31:0] step_next;
  logic        history_arm;
  logic        history_trigger;
  logic        history_read;
  logic [7:0]  history_read_address;
  logic [63:0] history_read_data;
  logic        history_frozen;
  logic        history_armed;
  logic [7:0]  history_write_address;
  logic [31:0] history_record_count;
  logic [31:0] history_trigger_stamp;
  logic [31:0] history_arm_stamp;

  // Symbols
  logic [255:0] sym_q;
  logic [127:0] symbol_phase;
  logic [63:0]  phase_even;
  logic [63:0]  phase_odd;

  // Control
  pnc_core_ctrl #(
    .TONE_TAPS (TONE_TAPS)
  ) u_ctrl (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .adv_en                (adv_en),
    .rst                   (rst),
    .adv_q                 (adv_q),
    .link_reset            (link_reset),
    .apply_request         (apply_request),
    .xfer_delay            (xfer_delay),
    .xfer_frac_delay       (xfer_frac_delay),
    .xfer_gain_k1          (xfer_gain_k1),
    .xfer_gain_k2          (xfer_gain_k2),
    .xfer_gain_k3          (xfer_gain_k3),
    .xfer_lock_threshold   (xfer_lock_threshold),
    .xfer_lock_length      (xfer_lock_length),
    .xfer_decimation       (xfer_decimation),
    .xfer_post             (xfer_post),
    .xfer_trigger_on_loss  (xfer_trigger_on_loss),
    .xfer_coef             (xfer_coef),
    .command_request       (command_request),
    .xfer_command          (xfer_command),
    .fetch_request         (fetch_request),
    .xfer_fetch_kind       (xfer_fetch_kind),
    .xfer_fetch_address    (xfer_fetch_address),
    .apply_ack             (apply_ack),
    .config_needed         (config_needed),
    .command_ack           (command_ack),
    .fetch_ack             (fetch_ack),
    .fetch_word            (fetch_word),
    .fetch_not_frozen      (fetch_not_frozen),
    .cfg_delay             (delay),
    .cfg_frac_delay        (frac_delay),
    .cfg_gain_k1           (gain_k1),
    .cfg_gain_k2           (gain_k2),
    .cfg_gain_k3           (gain_k3),
    .cfg_lock_threshold    (lock_threshold),
    .cfg_lock_length       (lock_length),
    .cfg_decimation        (decimation),
    .cfg_post              (post),
    .cfg_trigger_on_loss   (trigger_on_loss),
    .cfg_coef              (coef),
    .step_next             (step_next),
    .history_arm           (history_arm),
    .history_trigger       (history_trigger),
    .history_read          (history_read),
    .history_read_address  (history_read_address),
    .history_read_data     (history_read_data),
    .history_frozen        (history_frozen),
    .history_armed         (history_armed),
    .history_write_address (history_write_address),
    .history_record_count  (history_record_count),
    .history_trigger_stamp (history_trigger_stamp),
    .history_arm_stamp     (history_arm_stamp),
    .theta                 (theta),
    .freq                  (freq),
    .phase_error           (phase_error),
    .magnitude             (magnitude),
    .lock_count            (lock_count),
    .locked                (locked),
    .acc_run               (acc_run)
  );

  // Ring node
  pnc_ring #(
    .TONE_TAPS (TONE_TAPS)
  ) u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .test_mode             (test_mode),
    .ring_node_id          (ring_node_id),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .core_reset            (rst),
    .link_reset            (link_reset),
    .apply_request         (apply_request),
    .xfer_delay            (xfer_delay),
    .xfer_frac_delay       (xfer_frac_delay),
    .xfer_gain_k1          (xfer_gain_k1),
    .xfer_gain_k2          (xfer_gain_k2),
    .xfer_gain_k3          (xfer_gain_k3),
    .xfer_lock_threshold   (xfer_lock_threshold),
    .xfer_lock_length      (xfer_lock_length),
    .xfer_decimation       (xfer_decimation),
    .xfer_post             (xfer_post),
    .xfer_trigger_on_loss  (xfer_trigger_on_loss),
    .xfer_coef             (xfer_coef),
    .command_request       (command_request),
    .xfer_command          (xfer_command),
    .fetch_request         (fetch_request),
    .xfer_fetch_kind       (xfer_fetch_kind),
    .xfer_fetch_address    (xfer_fetch_address),
    .apply_ack             (apply_ack),
    .config_needed         (config_needed),
    .command_ack           (command_ack),
    .fetch_ack             (fetch_ack),
    .fetch_word            (fetch_word),
    .fetch_word_not_frozen (fetch_not_frozen)
  );

  // Input stage
  pnc_input u_input (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .sym_in  (sym_in),
    .sym_q   (sym_q),
    .tone_i  (tone_i),
    .tone_q  (tone_q)
  );

  // Tone filter
  pnc_tone_filter #(
    .TONE_TAPS (TONE_TAPS)
  ) u_tone_filter (
    .clk     (clk),
    .scan_en (scan_en),
    .rst     (rst),
    .adv_q   (adv_q),
    .tone_i  (tone_i),
    .tone_q  (tone_q),
    .coef    (coef),
    .filt_i  (filt_i),
    .filt_q  (filt_q)
  );

  // PLL
  pnc_pll #(
    .TONE_TAPS (TONE_TAPS)
  ) u_pll (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (rst),
    .adv_q          (adv_q),
    .filt_i         (filt_i),
    .filt_q         (filt_q),
    .gain_k1        (gain_k1),
    .gain_k2        (gain_k2),
    .gain_k3        (gain_k3),
    .lock_threshold (lock_threshold),
    .lock_length    (lock_length),
    .theta          (theta),
    .freq           (freq),
    .phase_error    (phase_error),
    .magnitude      (magnitude),
    .lock_count     (lock_count),
    .in_lock        (in_lock),
    .acc_run        (acc_run),
    .locked         (locked)
  );

  // Phase interpolator
  pnc_interp #(
    .TONE_TAPS (TONE_TAPS)
  ) u_interp (
    .clk          (clk),
    .scan_en      (scan_en),
    .adv_q        (adv_q),
    .theta        (theta),
    .freq         (freq),
    .frac_delay   (frac_delay),
    .symbol_phase (symbol_phase)
  );

  // Slices, one per symbol-time pair
  for (genvar j = 0; j < 4; j++) begin : g_phase
    assign phase_even[16*j +: 16] = symbol_phase[32*j +: 16];
    assign phase_odd[16*j +: 16] = symbol_phase[32*j + 16 +: 16];
  end

  pnc_slice u_slice [3:0] (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst        (rst),
    .adv_q      (adv_q),
    .sym_q      (sym_q),
    .phase_even (phase_even),
    .phase_odd  (phase_odd),
    .delay      (delay),
    .sym_out    (sym_out)
  );

  // History recorder
  pnc_history u_history (
    .clk               (clk),
    .rst               (rst),
    .adv_q             (adv_q),
    .acc_run           (acc_run),
    .theta             (theta[23:8]),
    .phase_error       (phase_error),
    .freq              (freq[23:8]),
    .magnitude         (magnitude),
    .locked            (locked),
    .in_lock           (in_lock),
    .lock_length       (lock_length),
    .decimation        (decimation),
    .post              (post),
    .trigger_on_loss   (trigger_on_loss),
    .arm               (history_arm),
    .trigger           (history_trigger),
    .step_next         (step_next),
    .read_enable       (history_read),
    .read_address      (history_read_address),
    .read_data         (history_read_data),
    .frozen            (history_frozen),
    .armed             (history_armed),
    .write_address     (history_write_address),
    .record_count      (history_record_count),
    .trigger_stamp     (history_trigger_stamp),
    .arm_stamp         (history_arm_stamp)
  );

endmodule
