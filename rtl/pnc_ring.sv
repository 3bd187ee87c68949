// Ring node, ring register file and the ring end of every core crossing.
//
// A flit passes two registers, the ring_in and ring_out port registers. A
// write or read for this node is served between them and leaves as a
// response in the same slot, so flits act one at a time in ring order.
// Configuration writes go to shadow registers; an apply copies them into the
// transfer register and flips a request toggle, and the core answers with an
// acknowledge toggle. History commands and fetches use toggle pairs of their
// own. The link to the core is closed while either reset is active and for
// one ring cycle after, and the request toggles are cleared from the second
// cycle of a link reset on.
module pnc_ring #(
  parameter int TONE_TAPS = 8
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic [5:0]  ring_node_id,

  // Ring ports
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Core link, to the core
  input  logic        core_reset,
  output logic        link_reset,
  output logic        apply_request,
  output logic [6:0]  xfer_delay,
  output logic [6:0]  xfer_frac_delay,
  output logic [4:0]  xfer_gain_k1,
  output logic [4:0]  xfer_gain_k2,
  output logic [4:0]  xfer_gain_k3,
  output logic [15:0] xfer_lock_threshold,
  output logic [7:0]  xfer_lock_length,
  output logic [7:0]  xfer_decimation,
  output logic [7:0]  xfer_post,
  output logic        xfer_trigger_on_loss,
  output logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef,
  output logic        command_request,
  output logic [1:0]  xfer_command,
  output logic        fetch_request,
  output logic [2:0]  xfer_fetch_kind,
  output logic [7:0]  xfer_fetch_address,

  // Core link, from the core
  input  logic        apply_ack,
  input  logic        config_needed,
  input  logic        command_ack,
  input  logic        fetch_ack,
  input  logic [63:0] fetch_word,
  input  logic        fetch_word_not_frozen
);

  localparam int UNIQUE = (TONE_TAPS + 1) / 2;
  localparam logic [11:0] COEF_DEFAULT = 12'(1024 / TONE_TAPS);
  localparam logic [31:0] BLOCK_ID = 32'h504E_4301;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_NODE = 8'h01;
  localparam logic [7:0] ADDR_DELAY = 8'h04;
  localparam logic [7:0] ADDR_FRAC_DELAY = 8'h05;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h06;
  localparam logic [7:0] ADDR_LOCK = 8'h07;
  localparam logic [7:0] ADDR_HISTORY = 8'h08;
  localparam logic [7:0] ADDR_COEF = 8'h10;
  localparam logic [7:0] ADDR_APPLY = 8'h20;
  localparam logic [7:0] ADDR_HISTORY_CMD = 8'h21;
  localparam logic [7:0] ADDR_FETCH = 8'h22;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;

  // Ring reset
  logic ring_rst;

  pnc_reset_sync #(
    .STAGES (2)
  ) u_sync_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Core reset seen from the ring
  logic core_down;

  pnc_reset_sync #(
    .STAGES (2)
  ) u_sync_core_reset (
    .clk       (ring_clk),
    .rst_n     (!core_reset),
    .test_mode (test_mode),
    .rst       (core_down)
  );

  // Link reset
  // link_reset also closes the core's end, through its own synchronizer. It
  // stays one cycle longer than the resets so that the core's acknowledge
  // toggles, cleared when the reset began, have passed our synchronizers
  // before we read them again. The request toggles are cleared only from
  // the second cycle on, once the core has surely closed its end.
  logic link_fault;
  logic link_hold;
  logic link_clear;

  assign link_fault = ring_rst | core_down;

  always_ff @(posedge ring_clk) begin
    link_hold <= link_fault;
  end

  assign link_reset = link_fault | link_hold;
  assign link_clear = link_fault & link_hold;

  // Acknowledges from the core
  logic apply_ack_sync;
  logic command_ack_sync;
  logic fetch_ack_sync;
  logic config_needed_sync;

  pnc_sync #(
    .STAGES (2)
  ) u_sync_apply_ack (
    .clk (ring_clk),
    .d   (apply_ack),
    .q   (apply_ack_sync)
  );

  pnc_sync #(
    .STAGES (2)
  ) u_sync_config_needed (
    .clk (ring_clk),
    .d   (config_needed),
    .q   (config_needed_sync)
  );

  pnc_sync #(
    .STAGES (2)
  ) u_sync_command_ack (
    .clk (ring_clk),
    .d   (command_ack),
    .q   (command_ack_sync)
  );

  pnc_sync #(
    .STAGES (2)
  ) u_sync_fetch_ack (
    .clk (ring_clk),
    .d   (fetch_ack),
    .q   (fetch_ack_sync)
  );

  // Flit input port register
  logic        in_valid;
  logic [47:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Flit decode
  logic [1:0]  operation;
  logic [5:0]  node;
  logic [7:0]  address;
  logic [31:0] payload;
  logic        hit;
  logic        write;
  logic        read;

  assign operation = in_data[47:46];
  assign node = in_data[45:40];
  assign address = in_data[39:32];
  assign payload = in_data[31:0];
  assign hit = in_valid && !operation[1] && node == ring_node_id;
  assign write = hit && !operation[0];
  assign read = hit && operation[0];

  logic apply_write;
  logic command_write;
  logic fetch_write;

  assign apply_write = write && address == ADDR_APPLY;
  assign command_write = write && address == ADDR_HISTORY_CMD;
  assign fetch_write = write && address == ADDR_FETCH;

  // Shadow registers
  logic [6:0]  shadow_delay;
  logic [6:0]  shadow_frac_delay;
  logic [4:0]  shadow_gain_k1;
  logic [4:0]  shadow_gain_k2;
  logic [4:0]  shadow_gain_k3;
  logic [15:0] shadow_lock_threshold;
  logic [7:0]  shadow_lock_length;
  logic [7:0]  shadow_decimation;
  logic [7:0]  shadow_post;
  logic        shadow_trigger_on_loss;
  logic [12*UNIQUE-1:0] shadow_coef;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      shadow_delay <= 7'd24;
      shadow_frac_delay <= 7'd0;
      shadow_gain_k1 <= 5'd4;
      shadow_gain_k2 <= 5'd9;
      shadow_gain_k3 <= 5'd16;
      shadow_lock_threshold <= 16'd1024;
      shadow_lock_length <= 8'd64;
      shadow_decimation <= 8'd0;
      shadow_post <= 8'd128;
      shadow_trigger_on_loss <= 1'b0;
    end else if (write) begin
      case (address)
        ADDR_DELAY: begin
          shadow_delay <= payload[6:0] < 7'd16 ? 7'd16 : payload[6:0];
        end
        ADDR_FRAC_DELAY: begin
          shadow_frac_delay <= payload[6:0];
        end
        ADDR_LOOP_GAIN: begin
          shadow_gain_k1 <= payload[4:0];
          shadow_gain_k2 <= payload[12:8];
          shadow_gain_k3 <= payload[20:16];
        end
        ADDR_LOCK: begin
          shadow_lock_threshold <= payload[15:0];
          shadow_lock_length <= payload[23:16];
        end
        ADDR_HISTORY: begin
          shadow_decimation <= payload[7:0];
          shadow_post <= payload[15:8];
          shadow_trigger_on_loss <= payload[16];
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar i = 0; i < UNIQUE; i++) begin : g_coef
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        shadow_coef[12*i +: 12] <= COEF_DEFAULT;
      end else if (write && address == ADDR_COEF + 8'(i)) begin
        shadow_coef[12*i +: 12] <= payload[11:0];
      end
    end
  end

  // Apply channel
  // An apply starts when the channel is free, on a write to APPLY, on a
  // queued write, or when the core asks for configuration. That last request
  // is served once per link session and never in the cycle of an
  // acknowledge, because config_needed may cross a cycle later than the
  // acknowledge that clears it.
  logic       apply_busy;
  logic       apply_queued;
  logic       link_applied;
  logic       apply_done;
  logic       apply_free;
  logic       apply_automatic;
  logic       apply_start;
  logic [7:0] apply_count;

  assign apply_done = apply_busy && apply_ack_sync == apply_request;
  assign apply_free = !apply_busy || apply_done;
  assign apply_automatic = config_needed_sync && !link_applied && !apply_done;
  assign apply_start = !link_reset && apply_free && (apply_write || apply_queued || apply_automatic);

  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      apply_busy <= 1'b0;
      apply_queued <= 1'b0;
      link_applied <= 1'b0;
    end else begin
      apply_busy <= apply_start || (apply_busy && !apply_done);
      apply_queued <= !apply_start && (apply_queued || apply_write);
      link_applied <= link_applied || apply_done;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      apply_count <= '0;
    end else if (apply_done && !link_reset) begin
      apply_count <= apply_count + 8'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (link_clear) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= !apply_request;
    end
  end

  // Transfer register
  // No reset: it changes only when an apply starts with none in flight, so a
  // ring reset can never move it while the core loads it.
  always_ff @(posedge ring_clk) begin
    if (apply_start) begin
      xfer_delay <= shadow_delay;
      xfer_frac_delay <= shadow_frac_delay;
      xfer_gain_k1 <= shadow_gain_k1;
      xfer_gain_k2 <= shadow_gain_k2;
      xfer_gain_k3 <= shadow_gain_k3;
      xfer_lock_threshold <= shadow_lock_threshold;
      xfer_lock_length <= shadow_lock_length;
      xfer_decimation <= shadow_decimation;
      xfer_post <= shadow_post;
      xfer_trigger_on_loss <= shadow_trigger_on_loss;
      xfer_coef <= shadow_coef;
    end
  end

  // History command channel
  logic command_busy;
  logic command_rejected;
  logic command_done;
  logic command_start;

  assign command_done = command_busy && command_ack_sync == command_request;
  assign command_start = command_write && !link_reset && (!command_busy || command_done);

  always_ff @(posedge ring_clk) begin
    if (link_reset) begin
      command_busy <= 1'b0;
    end else begin
      command_busy <= command_start || (command_busy && !command_done);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command_rejected <= 1'b0;
    end else if (command_write) begin
      command_rejected <= !command_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (link_clear) begin
      command_request <= 1'b0;
    end else if (command_start) begin
      command_request <= !command_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_start) begin
      xfer_command <= payload[1:0];
    end
  end

  // Fetch channel
  // A fetch in flight ends when its acknowledge returns, or at once with
  // core_in_reset when the link goes down; a write in that cycle may start
  // the next one. A fetch started while the link is down completes at once.
  logic        fetch_busy;
  logic        fetch_ready;
  logic        fetch_not_frozen;
  logic        fetch_core_reset;
  logic        fetch_rejected;
  logic [2:0]  fetch_kind;
  logic [7:0]  fetch_address;
  logic [63:0] fetch_data;
  logic        fetch_done;
  logic        fetch_free;
  logic        fetch_accept;
  logic        fetch_start;

  assign fetch_done = fetch_busy && fetch_ack_sync == fetch_request;
  assign fetch_free = !fetch_busy || fetch_done || link_reset;
  assign fetch_accept = fetch_write && fetch_free;
  assign fetch_start = fetch_accept && !link_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      fetch_busy <= 1'b0;
      fetch_ready <= 1'b0;
      fetch_not_frozen <= 1'b0;
      fetch_core_reset <= 1'b0;
      fetch_rejected <= 1'b0;
      fetch_kind <= '0;
      fetch_address <= '0;
      fetch_data <= '0;
    end else if (fetch_write) begin
      fetch_rejected <= !fetch_accept;
      if (fetch_accept) begin
        fetch_busy <= !link_reset;
        fetch_ready <= link_reset;
        fetch_not_frozen <= 1'b0;
        fetch_core_reset <= link_reset;
        fetch_kind <= payload[2:0];
        fetch_address <= payload[15:8];
        fetch_data <= '0;
      end
    end else if (fetch_busy && link_reset) begin
      fetch_busy <= 1'b0;
      fetch_ready <= 1'b1;
      fetch_core_reset <= 1'b1;
    end else if (fetch_done) begin
      fetch_busy <= 1'b0;
      fetch_ready <= 1'b1;
      fetch_not_frozen <= fetch_word_not_frozen;
      fetch_data <= fetch_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (link_clear) begin
      fetch_request <= 1'b0;
    end else if (fetch_start) begin
      fetch_request <= !fetch_request;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (fetch_start) begin
      xfer_fetch_kind <= payload[2:0];
      xfer_fetch_address <= payload[15:8];
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_NODE: begin
        read_value[5:0] = ring_node_id;
        read_value[12:8] = 5'(TONE_TAPS);
      end
      ADDR_DELAY: begin
        read_value[6:0] = shadow_delay;
      end
      ADDR_FRAC_DELAY: begin
        read_value[6:0] = shadow_frac_delay;
      end
      ADDR_LOOP_GAIN: begin
        read_value[4:0] = shadow_gain_k1;
        read_value[12:8] = shadow_gain_k2;
        read_value[20:16] = shadow_gain_k3;
      end
      ADDR_LOCK: begin
        read_value[15:0] = shadow_lock_threshold;
        read_value[23:16] = shadow_lock_length;
      end
      ADDR_HISTORY: begin
        read_value[7:0] = shadow_decimation;
        read_value[15:8] = shadow_post;
        read_value[16] = shadow_trigger_on_loss;
      end
      ADDR_APPLY: begin
        read_value[0] = apply_busy;
        read_value[1] = apply_queued;
        read_value[2] = core_down;
        read_value[3] = config_needed_sync;
        read_value[15:8] = apply_count;
      end
      ADDR_HISTORY_CMD: begin
        read_value[0] = command_busy;
        read_value[1] = command_rejected;
      end
      ADDR_FETCH: begin
        read_value[0] = fetch_busy;
        read_value[1] = fetch_ready;
        read_value[2] = fetch_not_frozen;
        read_value[3] = fetch_core_reset;
        read_value[4] = fetch_rejected;
        read_value[10:8] = fetch_kind;
        read_value[23:16] = fetch_address;
      end
      ADDR_FETCH_DATA_LO: begin
        read_value = fetch_data[31:0];
      end
      ADDR_FETCH_DATA_HI: begin
        read_value = fetch_data[63:32];
      end
      default: begin
        for (int i = 0; i < UNIQUE; i++) begin
          if (address == ADDR_COEF + 8'(i)) begin
            read_value[11:0] = shadow_coef[12*i +: 12];
          end
        end
      end
    endcase
  end

  // Flit output port register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (hit) begin
      ring_out_data <= {2'b10, node, address, read ? read_value : payload};
    end else begin
      ring_out_data <= in_data;
    end
  end

  // Handshake checks
  logic [70+12*UNIQUE-1:0] xfer_config;

  assign xfer_config = {
    xfer_delay,
    xfer_frac_delay,
    xfer_gain_k1,
    xfer_gain_k2,
    xfer_gain_k3,
    xfer_lock_threshold,
    xfer_lock_length,
    xfer_decimation,
    xfer_post,
    xfer_trigger_on_loss,
    xfer_coef
  };

  transfer_stable: assert property (@(posedge ring_clk) disable iff (ring_rst)
    apply_busy && !apply_start |=> $stable(xfer_config));
  command_stable: assert property (@(posedge ring_clk) disable iff (ring_rst)
    command_busy && !command_start |=> $stable(xfer_command));
  fetch_stable: assert property (@(posedge ring_clk) disable iff (ring_rst)
    fetch_busy && !fetch_start |=> $stable({xfer_fetch_kind, xfer_fetch_address}));
  no_start_in_reset: assert property (@(posedge ring_clk) disable iff (ring_rst)
    link_reset |-> !(apply_start || command_start || fetch_start));

endmodule
