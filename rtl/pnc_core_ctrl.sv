// Core control: reset, advance enable, step count, configuration and the
// core end of every ring crossing.
//
// The core holds adv_q low while it is in reset and until an apply has loaded
// its configuration, and counts the steps from there. Applies, history
// commands and fetches arrive as toggles through three-stage synchronizers;
// each is taken by one registered pulse on the ungated clock and answered by
// flipping the matching acknowledge toggle. Every channel is closed, with its
// acknowledge cleared, while the core or the ring link is in reset.
module pnc_core_ctrl #(
  parameter int TONE_TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adv_en,
  output logic        rst,
  output logic        adv_q,

  // Ring link, from the ring side
  input  logic        link_reset,
  input  logic        apply_request,
  input  logic [6:0]  xfer_delay,
  input  logic [6:0]  xfer_frac_delay,
  input  logic [4:0]  xfer_gain_k1,
  input  logic [4:0]  xfer_gain_k2,
  input  logic [4:0]  xfer_gain_k3,
  input  logic [15:0] xfer_lock_threshold,
  input  logic [7:0]  xfer_lock_length,
  input  logic [7:0]  xfer_decimation,
  input  logic [7:0]  xfer_post,
  input  logic        xfer_trigger_on_loss,
  input  logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef,
  input  logic        command_request,
  input  logic [1:0]  xfer_command,
  input  logic        fetch_request,
  input  logic [2:0]  xfer_fetch_kind,
  input  logic [7:0]  xfer_fetch_address,

  // Ring link, to the ring side
  output logic        apply_ack,
  output logic        config_needed,
  output logic        command_ack,
  output logic        fetch_ack,
  output logic [63:0] fetch_word,
  output logic        fetch_not_frozen,

  // Configuration in force
  output logic [6:0]  cfg_delay,
  output logic [6:0]  cfg_frac_delay,
  output logic [4:0]  cfg_gain_k1,
  output logic [4:0]  cfg_gain_k2,
  output logic [4:0]  cfg_gain_k3,
  output logic [15:0] cfg_lock_threshold,
  output logic [7:0]  cfg_lock_length,
  output logic [7:0]  cfg_decimation,
  output logic [7:0]  cfg_post,
  output logic        cfg_trigger_on_loss,
  output logic [95:0] cfg_coef,

  // Step count and stamps
  output logic [31:0] step_next,

  // History recorder
  output logic        history_arm,
  output logic        history_trigger,
  output logic        history_read,
  output logic [7:0]  history_read_address,
  input  logic [63:0] history_read_data,
  input  logic        history_frozen,
  input  logic        history_armed,
  input  logic [7:0]  history_write_address,
  input  logic [31:0] history_record_count,
  input  logic [31:0] history_trigger_stamp,
  input  logic [31:0] history_arm_stamp,

  // Loop state for fetches
  input  logic [23:0] theta,
  input  logic [23:0] freq,
  input  logic [15:0] phase_error,
  input  logic [15:0] magnitude,
  input  logic [7:0]  lock_count,
  input  logic        locked,
  input  logic        acc_run
);

  localparam int UNIQUE = (TONE_TAPS + 1) / 2;
  localparam logic [11:0] COEF_DEFAULT = 12'(1024 / TONE_TAPS);

  // Core reset
  pnc_reset_sync #(
    .STAGES (3)
  ) u_sync_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Ring link reset seen from the core
  // The ring holds link_reset until its own toggles are cleared, so once
  // this synchronizer lets go every request toggle has settled at 0.
  logic ring_down;
  logic link_down;

  pnc_reset_sync #(
    .STAGES (3)
  ) u_sync_link_reset (
    .clk       (clk),
    .rst_n     (!link_reset),
    .test_mode (test_mode),
    .rst       (ring_down)
  );

  assign link_down = rst | ring_down;

  // Advance enable port register
  always_ff @(posedge clk) begin
    adv_q <= adv_en & !(rst | config_needed);
  end

  // Step counter
  logic [31:0] step_count;
  logic        step_clk;

  pnc_clock_gate u_gate_steps (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  // An event taken at this edge is first seen by step step_next
  assign step_next = adv_q ? step_count + 32'd1 : step_count;

  // Apply channel
  logic apply_request_sync;
  logic apply_load;
  logic [31:0] apply_stamp;

  pnc_sync #(
    .STAGES (3)
  ) u_sync_apply (
    .clk (clk),
    .d   (apply_request),
    .q   (apply_request_sync)
  );

  always_ff @(posedge clk) begin
    if (link_down) begin
      apply_load <= 1'b0;
      apply_ack <= 1'b0;
    end else begin
      apply_load <= apply_request_sync != apply_ack && !apply_load;
      apply_ack <= apply_ack ^ apply_load;
    end
  end

  // Configuration copy
  // Every field loads from the transfer register at the one edge that ends
  // the apply_load cycle, so the core never runs on a mixed configuration.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_delay <= 7'd24;
      cfg_frac_delay <= 7'd0;
      cfg_gain_k1 <= 5'd4;
      cfg_gain_k2 <= 5'd9;
      cfg_gain_k3 <= 5'd16;
      cfg_lock_threshold <= 16'd1024;
      cfg_lock_length <= 8'd64;
      cfg_decimation <= 8'd0;
      cfg_post <= 8'd128;
      cfg_trigger_on_loss <= 1'b0;
      config_needed <= 1'b1;
      apply_stamp <= '0;
    end else if (apply_load) begin
      cfg_delay <= xfer_delay;
      cfg_frac_delay <= xfer_frac_delay;
      cfg_gain_k1 <= xfer_gain_k1;
      cfg_gain_k2 <= xfer_gain_k2;
      cfg_gain_k3 <= xfer_gain_k3;
      cfg_lock_threshold <= xfer_lock_threshold;
      cfg_lock_length <= xfer_lock_length;
      cfg_decimation <= xfer_decimation;
      cfg_post <= xfer_post;
      cfg_trigger_on_loss <= xfer_trigger_on_loss;
      config_needed <= 1'b0;
      apply_stamp <= step_next;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_coef
    if (i < UNIQUE) begin : g_used
      always_ff @(posedge clk) begin
        if (rst) begin
          cfg_coef[12*i +: 12] <= COEF_DEFAULT;
        end else if (apply_load) begin
          cfg_coef[12*i +: 12] <= xfer_coef[12*i +: 12];
        end
      end
    end else begin : g_unused
      assign cfg_coef[12*i +: 12] = '0;
    end
  end

  // History command channel
  logic command_request_sync;
  logic command_take;

  pnc_sync #(
    .STAGES (3)
  ) u_sync_command (
    .clk (clk),
    .d   (command_request),
    .q   (command_request_sync)
  );

  logic command_pending;

  assign command_pending = command_request_sync != command_ack && !command_take;

  always_ff @(posedge clk) begin
    if (link_down) begin
      command_take <= 1'b0;
      command_ack <= 1'b0;
      history_arm <= 1'b0;
      history_trigger <= 1'b0;
    end else begin
      command_take <= command_pending;
      command_ack <= command_ack ^ command_take;
      history_arm <= command_pending & xfer_command[1];
      history_trigger <= command_pending & xfer_command[0];
    end
  end

  // Fetch channel
  logic       fetch_request_sync;
  logic       fetch_pending;
  logic       fetch_start;
  logic       fetch_wait;
  logic [2:0] fetch_kind;
  logic [7:0] fetch_address;

  pnc_sync #(
    .STAGES (3)
  ) u_sync_fetch (
    .clk (clk),
    .d   (fetch_request),
    .q   (fetch_request_sync)
  );

  assign fetch_pending = fetch_request_sync != fetch_ack && !fetch_start && !fetch_wait;

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      fetch_kind <= xfer_fetch_kind;
      fetch_address <= xfer_fetch_address;
    end
  end

  // A history word is read only in a cycle in which the recorder is frozen,
  // and then arrives one edge later.
  assign history_read = fetch_start && fetch_kind == 3'd0 && history_frozen;
  assign history_read_address = fetch_address;

  always_ff @(posedge clk) begin
    if (link_down) begin
      fetch_start <= 1'b0;
      fetch_wait <= 1'b0;
      fetch_ack <= 1'b0;
    end else begin
      fetch_start <= fetch_pending;
      fetch_wait <= history_read;
      fetch_ack <= fetch_ack ^ ((fetch_start && !history_read) || fetch_wait);
    end
  end

  // Fetched word, consistent at one edge
  logic [63:0] snapshot;

  always_comb begin
    case (fetch_kind)
      3'd1: snapshot = {
        history_record_count,
        8'd0,
        history_write_address,
        12'd0,
        acc_run,
        history_armed,
        history_frozen,
        locked
      };
      3'd2: snapshot = {apply_stamp, step_count};
      3'd3: snapshot = {history_arm_stamp, history_trigger_stamp};
      3'd4: snapshot = {8'd0, freq, 8'd0, theta};
      3'd5: snapshot = {24'd0, lock_count, magnitude, phase_error};
      default: snapshot = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_word <= snapshot;
      fetch_not_frozen <= fetch_kind == 3'd0 && !history_frozen;
    end else if (fetch_wait) begin
      fetch_word <= history_read_data;
    end
  end

  // Handshake checks
  no_load_in_reset: assert property (@(posedge clk) disable iff (rst) link_down |=> !apply_load);
  one_fetch_at_a_time: assert property (@(posedge clk) disable iff (rst) !(fetch_start && fetch_wait));
  read_only_frozen: assert property (@(posedge clk) disable iff (rst) history_read |-> history_frozen);

endmodule
