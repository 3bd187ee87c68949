// Eight pnc nodes daisy-chained on one configuration ring
module pnc_ring8_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int NODES = 8;
  localparam int TONE_TAPS = 16;
  localparam int UNIQUE = (TONE_TAPS + 1) / 2;
  localparam real CLK_PERIOD = 0.888889;
  localparam real RING_PERIOD = 5.0;

  // Ring cycles per node and after a ring reset's release
  localparam int HOP = 2;
  localparam int RESET_TAIL = 2;

  localparam int POLLS = 100;
  localparam int SHOWN_ERRORS = 10;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int RESULTS = 4096;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_NODE = 8'h01;
  localparam logic [7:0] ADDR_UNLISTED = 8'h03;
  localparam logic [7:0] ADDR_DELAY = 8'h04;
  localparam logic [7:0] ADDR_FRAC_DELAY = 8'h05;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h06;
  localparam logic [7:0] ADDR_LOCK = 8'h07;
  localparam logic [7:0] ADDR_HISTORY = 8'h08;
  localparam logic [7:0] ADDR_COEF = 8'h10;
  localparam logic [7:0] ADDR_APPLY = 8'h20;
  localparam logic [7:0] ADDR_FETCH = 8'h22;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
  localparam logic [31:0] BLOCK_ID = 32'h504E4301;

  // Configuration registers, in readback order
  localparam int CONFIG_COUNT = 5 + UNIQUE;

  function automatic logic [7:0] config_address(input int index);
    return index < 5 ? ADDR_DELAY + 8'(index) : ADDR_COEF + 8'(index - 5);
  endfunction

  // Clocks, resets and the core side
  logic                 clk = 1'b0;
  logic                 ring_clk = 1'b0;
  logic [NODES-1:0]     rst_n = '1;
  logic                 ring_rst_n = 1'b1;
  logic                 adv_en = 1'b0;
  logic [255:0]         sym_in = '0;
  logic [255:0]         sym_out [NODES];
  logic [7:0]           scan_out [NODES];

  // Ring links: link k enters node k, link NODES leaves the chain
  logic                 ring_valid = 1'b0;
  logic [47:0]          ring_data = '0;
  wire                  link_valid [NODES+1];
  wire  [47:0]          link_data [NODES+1];

  assign link_valid[0] = ring_valid;
  assign link_data[0] = ring_data;

  for (genvar k = 0; k < NODES; k++) begin : g_node
    pnc #(
      .TONE_TAPS (TONE_TAPS)
    ) u_pnc (
      .clk            (clk),
      .rst_n          (rst_n[k]),
      .adv_en         (adv_en),
      .sym_in         (sym_in),
      .sym_out        (sym_out[k]),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (link_valid[k]),
      .ring_in_data   (link_data[k]),
      .ring_out_valid (link_valid[k+1]),
      .ring_out_data  (link_data[k+1]),
      .ring_node_id   (6'(k)),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (8'h00),
      .scan_out       (scan_out[k])
    );
  end

  // Failures
  // Every failure is counted and the first few are reported, so that the
  // latency and the counts are still printed after a fault.
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $error("%0.3f ns: %s", $realtime, message);
    end else if (errors == SHOWN_ERRORS + 1) begin
      $display("further failures are counted but not shown");
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic string node_name(input int node);
    return node < NODES ? $sformatf("node %0d", node) : $sformatf("nonexistent node %0d", node);
  endfunction

  // Clocks
  initial begin : clocks
    #2.0;
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    join
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("the run did not finish within %0.0f ns", WATCHDOG_NS));
    $display("RING8 FAIL");
    $finish;
  end

  // Core side, with adv_en high in seven cycles of eight
  logic [31:0]      core_noise = 32'h5EED_0001;
  bit               core_checked = 1'b0;
  bit [NODES-1:0]   zero_check = '0;
  int               symbols_out [NODES];
  longint           core_cycles = 0;

  always @(negedge clk) begin
    core_cycles++;
    for (int k = 0; k < NODES; k++) begin
      if (core_checked && $isunknown(sym_out[k])) begin
        fail($sformatf("node %0d: sym_out unknown (%h)", k, sym_out[k]));
      end
      if (zero_check[k] && sym_out[k] !== '0) begin
        fail($sformatf("node %0d: sym_out not zero while its core is in reset", k));
      end
      if (!zero_check[k] && sym_out[k] != '0) symbols_out[k]++;
    end
    for (int word = 0; word < 8; word++) begin
      core_noise = xorshift(core_noise);
      sym_in[32*word +: 32] = core_noise;
    end
    core_noise = xorshift(core_noise);
    adv_en = core_noise[2:0] != 3'd0;
  end

  task automatic assert_core_reset(input logic [NODES-1:0] nodes);
    rst_n = rst_n & ~nodes;
    @(posedge clk);
    #0.1;
    zero_check = zero_check | nodes;
  endtask

  task automatic release_core_reset(input logic [NODES-1:0] nodes);
    @(negedge clk);
    #0.2;
    rst_n = rst_n | nodes;
    zero_check = zero_check & ~nodes;
  endtask

  // Ring model
  // Each node is a pipeline of HOP slots. A flit is served as it enters
  // its node, which keeps the ring order of every register access. The
  // data of a read from a status register is not predicted (mask clear).
  typedef struct packed {
    logic        valid;
    logic [47:0] flit;
    logic [47:0] sent;
    logic [47:0] mask;
    int          responder;
    int          tag;
  } entry_t;

  entry_t      pipe [NODES][HOP];
  entry_t      driven;
  logic [31:0] shadow [NODES][32];

  function automatic logic [31:0] writable(input logic [7:0] address);
    case (address)
      ADDR_DELAY: return 32'h0000_007F;
      ADDR_FRAC_DELAY: return 32'h0000_007F;
      ADDR_LOOP_GAIN: return 32'h001F_1F1F;
      ADDR_LOCK: return 32'h00FF_FFFF;
      ADDR_HISTORY: return 32'h0001_FFFF;
      default: begin
        if (address >= ADDR_COEF && address < ADDR_COEF + 8'(UNIQUE)) return 32'h0000_0FFF;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] register_default(input logic [7:0] address);
    case (address)
      ADDR_DELAY: return 32'd24;
      ADDR_LOOP_GAIN: return 32'h0010_0904;
      ADDR_LOCK: return 32'h0040_0400;
      ADDR_HISTORY: return 32'h0000_8000;
      default: begin
        if (address >= ADDR_COEF && address < ADDR_COEF + 8'(UNIQUE)) return 32'(1024 / TONE_TAPS);
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    if (address == ADDR_DELAY && data[6:0] < 7'd16) return 32'd16;
    return data & writable(address);
  endfunction

  function automatic bit is_status(input logic [7:0] address);
    return address >= ADDR_APPLY && address <= ADDR_FETCH_DATA_HI;
  endfunction

  function automatic void shadow_reset();
    for (int k = 0; k < NODES; k++) begin
      for (int address = 0; address < 32; address++) begin
        shadow[k][address] = register_default(8'(address));
      end
    end
  endfunction

  function automatic logic [31:0] read_model(input int k, input logic [7:0] address);
    if (address == ADDR_ID) return BLOCK_ID;
    if (address == ADDR_NODE) return {19'd0, 5'(TONE_TAPS), 2'd0, 6'(k)};
    if (address < 8'h20) return shadow[k][address[4:0]];
    return 32'h0;
  endfunction

  function automatic entry_t node_take(input int k, input entry_t entry);
    logic [7:0]  address;
    logic [31:0] data;
    if (!entry.valid || entry.flit[47] || entry.flit[45:40] != 6'(k)) return entry;
    address = entry.flit[39:32];
    data = entry.flit[31:0];
    entry.responder = k;
    if (entry.flit[47:46] == OP_WRITE) begin
      if (writable(address) != 0) shadow[k][address[4:0]] = stored_value(address, data);
      entry.flit = {OP_RESPONSE, entry.flit[45:0]};
    end else begin
      entry.flit = {OP_RESPONSE, entry.flit[45:32], read_model(k, address)};
      if (is_status(address)) entry.mask[31:0] = '0;
    end
    return entry;
  endfunction

  // Requests and their results at the chain's exit
  entry_t      request_queue [$];
  logic [47:0] result_flit [RESULTS];
  bit          result_valid [RESULTS];
  bit          result_done [RESULTS];
  int          next_tag = 1;
  bit          background_on = 1'b0;
  int          background_share = 64;
  logic [31:0] ring_noise = 32'hC0FF_EE11;

  function automatic void finish_tag(input entry_t entry, input bit valid, input logic [47:0] flit);
    if (entry.tag == 0) return;
    result_flit[entry.tag % RESULTS] = flit;
    result_valid[entry.tag % RESULTS] = valid;
    result_done[entry.tag % RESULTS] = 1'b1;
  endfunction

  // Background flits, which change no register
  function automatic entry_t background_flit();
    entry_t      entry;
    logic [1:0]  operation;
    logic [5:0]  node;
    logic [7:0]  address;
    entry = '0;
    entry.responder = -1;
    ring_noise = xorshift(ring_noise);
    entry.valid = int'(ring_noise[7:0]) < background_share;
    operation = ring_noise[9:8];
    node = ring_noise[10] ? 6'(ring_noise[13:11]) : ring_noise[16:11];
    address = ring_noise[31:24];
    if (node < 6'(NODES) && operation == OP_WRITE) address = ADDR_UNLISTED;
    ring_noise = xorshift(ring_noise);
    entry.flit = {operation, node, address, ring_noise};
    entry.sent = entry.flit;
    entry.mask = '1;
    return entry;
  endfunction

  // Ring driver, at every falling edge
  // Ring reset changes are made right after the next flit is driven, so
  // that the model knows which edges the reset takes.
  longint      ring_cycle = 0;
  bit          edge_dead = 1'b1;
  int          dead_tail = 0;
  bit          assert_ring_request = 1'b0;
  longint      release_cycle = -1;
  event        ring_tick;

  int          exit_flits = 0;
  int          exit_unchanged = 0;
  int          exit_foreign = 0;
  int          exit_lost = 0;
  int          answered [NODES];

  function automatic void ring_step();
    entry_t entry;

    // Model
    if (edge_dead) begin
      for (int k = 0; k < NODES; k++) begin
        for (int slot = 0; slot < HOP; slot++) begin
          if (pipe[k][slot].valid) begin
            finish_tag(pipe[k][slot], 1'b0, '0);
            exit_lost++;
          end
          pipe[k][slot] = '0;
        end
      end
      if (driven.valid) exit_lost++;
      finish_tag(driven, 1'b0, '0);
      shadow_reset();
    end else begin
      for (int k = NODES - 1; k >= 0; k--) begin
        entry = k == 0 ? driven : pipe[k-1][HOP-1];
        for (int slot = HOP - 1; slot > 0; slot--) pipe[k][slot] = pipe[k][slot-1];
        pipe[k][0] = node_take(k, entry);
      end
    end

    // Links against the model
    for (int k = 0; k < NODES; k++) begin
      entry = pipe[k][HOP-1];
      if (!entry.valid) begin
        if (link_valid[k+1] !== 1'b0) begin
          fail($sformatf("node %0d: ring_out_valid is %b with no flit due", k, link_valid[k+1]));
        end
      end else if (link_valid[k+1] !== 1'b1) begin
        fail($sformatf("node %0d: flit %012x (sent as %012x) did not come out", k, entry.flit, entry.sent));
      end else if (((link_data[k+1] ^ entry.flit) & entry.mask) !== '0) begin
        fail($sformatf("node %0d: flit came out as %012x, expected %012x (sent as %012x, %s)",
                       k, link_data[k+1], entry.flit, entry.sent,
                       entry.responder < 0 ? "unanswered" : $sformatf("answered by node %0d", entry.responder)));
      end
    end

    // Exit of the chain
    entry = pipe[NODES-1][HOP-1];
    if (entry.valid) begin
      exit_flits++;
      if (entry.responder < 0) begin
        exit_unchanged++;
        if (entry.sent[45:40] >= 6'(NODES)) exit_foreign++;
      end else begin
        answered[entry.responder]++;
      end
      finish_tag(entry, link_valid[NODES] === 1'b1, link_data[NODES]);
    end

    // Next flit
    if (request_queue.size() != 0) begin
      driven = request_queue.pop_front();
    end else begin
      driven = background_flit();
      if (!background_on) driven.valid = 1'b0;
    end
    ring_valid = driven.valid;
    ring_data = driven.flit;

    // Ring reset
    if (assert_ring_request) begin
      ring_rst_n = 1'b0;
      assert_ring_request = 1'b0;
    end
    if (ring_cycle == release_cycle) begin
      ring_rst_n = 1'b1;
      dead_tail = RESET_TAIL;
      release_cycle = -1;
    end
    edge_dead = !ring_rst_n || dead_tail > 0;
    if (ring_rst_n && dead_tail > 0) dead_tail--;

    ring_cycle++;
  endfunction

  always @(negedge ring_clk) begin
    ring_step();
    ->ring_tick;
  end

  // Ring requests
  function automatic int ring_push(input logic valid, input logic [47:0] flit);
    entry_t entry;
    entry = '0;
    entry.valid = valid;
    entry.flit = flit;
    entry.sent = flit;
    entry.mask = '1;
    entry.responder = -1;
    entry.tag = next_tag;
    result_done[next_tag % RESULTS] = 1'b0;
    next_tag++;
    request_queue.push_back(entry);
    return entry.tag;
  endfunction

  task automatic ring_wait(input int tag, output bit valid, output logic [47:0] flit);
    while (!result_done[tag % RESULTS]) @(ring_tick);
    valid = result_valid[tag % RESULTS];
    flit = result_flit[tag % RESULTS];
  endtask

  task automatic ring_access(input logic [1:0] operation, input int node, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] value);
    int          tag;
    bit          valid;
    logic [47:0] flit;
    tag = ring_push(1'b1, {operation, 6'(node), address, data});
    ring_wait(tag, valid, flit);
    if (!valid) fail($sformatf("%s: request %012x got nothing back", node_name(node), {operation, 6'(node), address, data}));
    value = flit[31:0];
  endtask

  task automatic ring_write(input int node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(OP_WRITE, node, address, data, value);
  endtask

  // One register of every node, back to back
  typedef logic [31:0] node_words_t [NODES];

  node_words_t node_value;

  task automatic read_every_node(input logic [7:0] address);
    int          tags [NODES];
    bit          valid;
    logic [47:0] flit;
    for (int k = 0; k < NODES; k++) tags[k] = ring_push(1'b1, {OP_READ, 6'(k), address, 32'h0});
    for (int k = 0; k < NODES; k++) begin
      ring_wait(tags[k], valid, flit);
      if (!valid) fail($sformatf("node %0d: read of register %02x got nothing back", k, address));
      node_value[k] = flit[31:0];
    end
  endtask

  task automatic write_every_node(input logic [7:0] address, input logic [31:0] data);
    int          tags [NODES];
    bit          valid;
    logic [47:0] flit;
    for (int k = 0; k < NODES; k++) tags[k] = ring_push(1'b1, {OP_WRITE, 6'(k), address, data});
    for (int k = 0; k < NODES; k++) ring_wait(tags[k], valid, flit);
  endtask

  // Every configuration register of every node
  logic [31:0] config_read [NODES][CONFIG_COUNT];

  task automatic read_configuration();
    int          tags [NODES][CONFIG_COUNT];
    bit          valid;
    logic [47:0] flit;
    for (int k = 0; k < NODES; k++) begin
      for (int index = 0; index < CONFIG_COUNT; index++) begin
        tags[k][index] = ring_push(1'b1, {OP_READ, 6'(k), config_address(index), 32'h0});
      end
    end
    for (int k = 0; k < NODES; k++) begin
      for (int index = 0; index < CONFIG_COUNT; index++) begin
        ring_wait(tags[k][index], valid, flit);
        if (!valid) fail($sformatf("node %0d: read of register %02x got nothing back", k, config_address(index)));
        config_read[k][index] = flit[31:0];
      end
    end
  endtask

  task automatic expect_defaults(input string when);
    read_configuration();
    for (int k = 0; k < NODES; k++) begin
      for (int index = 0; index < CONFIG_COUNT; index++) begin
        if (config_read[k][index] !== register_default(config_address(index))) begin
          fail($sformatf("node %0d %s: register %02x reads %08x, not its default %08x", k, when,
                         config_address(index), config_read[k][index], register_default(config_address(index))));
        end
      end
    end
  endtask

  // Status of every node
  logic [31:0] apply_status [NODES];
  logic [63:0] fetched [NODES];

  task automatic read_apply_status();
    read_every_node(ADDR_APPLY);
    apply_status = node_value;
  endtask

  // Wait until nothing is pending
  task automatic wait_applied(input logic [NODES-1:0] nodes, input string what);
    bit settled;
    for (int poll = 0; poll <= POLLS; poll++) begin
      read_apply_status();
      settled = 1'b1;
      for (int k = 0; k < NODES; k++) begin
        if (nodes[k] && apply_status[k][3:0] != 4'd0) settled = 1'b0;
      end
      if (settled) return;
    end
    for (int k = 0; k < NODES; k++) begin
      if (nodes[k] && apply_status[k][3:0] != 4'd0) begin
        fail($sformatf("node %0d %s: APPLY status stays %08x", k, what, apply_status[k]));
      end
    end
  endtask

  // A fetch of one kind from every node at once
  task automatic fetch_every_node(input logic [2:0] kind);
    logic [31:0] low [NODES];
    bit          ready;
    write_every_node(ADDR_FETCH, {29'd0, kind});
    for (int poll = 0; poll <= POLLS; poll++) begin
      read_every_node(ADDR_FETCH);
      ready = 1'b1;
      for (int k = 0; k < NODES; k++) begin
        if (node_value[k][1:0] != 2'b10) ready = 1'b0;
      end
      if (ready) break;
    end
    for (int k = 0; k < NODES; k++) begin
      if (node_value[k] !== {21'd0, kind, 8'h02}) begin
        fail($sformatf("node %0d: FETCH status %08x after a fetch of kind %0d, expected %08x",
                       k, node_value[k], kind, {21'd0, kind, 8'h02}));
      end
    end
    read_every_node(ADDR_FETCH_DATA_LO);
    low = node_value;
    read_every_node(ADDR_FETCH_DATA_HI);
    for (int k = 0; k < NODES; k++) fetched[k] = {node_value[k], low[k]};
  endtask

  // Configured and running
  logic [31:0] steps_seen [NODES];
  logic [31:0] stamp_seen [NODES];

  task automatic expect_running(input int transfers [NODES], input logic [31:0] stamps [NODES],
                                input string when);
    int symbols_before [NODES];
    wait_applied('1, when);
    for (int k = 0; k < NODES; k++) begin
      if (int'(apply_status[k][15:8]) != transfers[k] || apply_status[k][7:0] != 8'd0) begin
        fail($sformatf("node %0d %s: APPLY status %08x, expected %0d transfers and nothing pending",
                       k, when, apply_status[k], transfers[k]));
      end
    end
    fetch_every_node(3'd2);
    for (int k = 0; k < NODES; k++) begin
      steps_seen[k] = fetched[k][31:0];
      stamp_seen[k] = fetched[k][63:32];
      symbols_before[k] = symbols_out[k];
      if (stamp_seen[k] !== stamps[k]) begin
        fail($sformatf("node %0d %s: stamp of the last apply %0d, expected %0d", k, when, stamp_seen[k], stamps[k]));
      end
    end
    repeat (40) @(ring_tick);
    fetch_every_node(3'd2);
    for (int k = 0; k < NODES; k++) begin
      if (fetched[k][31:0] <= steps_seen[k] || fetched[k][63:32] !== stamp_seen[k]) begin
        fail($sformatf("node %0d %s: steps %0d then %0d, stamp %0d then %0d: the core does not run on",
                       k, when, steps_seen[k], fetched[k][31:0], stamp_seen[k], fetched[k][63:32]));
      end
      if (symbols_out[k] == symbols_before[k]) begin
        fail($sformatf("node %0d %s: sym_out stays zero", k, when));
      end
      steps_seen[k] = fetched[k][31:0];
    end
    $display("%s: steps %s, apply stamps %s, transfers %s", when, range_text(steps_seen),
             range_text(stamp_seen), range_text(apply_count()));
  endtask

  function automatic string range_text(input node_words_t values);
    logic [31:0] low;
    logic [31:0] high;
    low = values[0];
    high = values[0];
    for (int k = 1; k < NODES; k++) begin
      if (values[k] < low) low = values[k];
      if (values[k] > high) high = values[k];
    end
    return low == high ? $sformatf("%0d on every node", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  function automatic node_words_t apply_count();
    node_words_t counts;
    for (int k = 0; k < NODES; k++) counts[k] = {24'd0, apply_status[k][15:8]};
    return counts;
  endfunction

  // Ring reset of the whole chain
  // Probes go out from the cycle before the release. The flits of the
  // release cycle and the next are lost, and the one after them, the first
  // after the reset has ended, must be served.
  int probes [5];

  task automatic ring_reset_begin();
    @(ring_tick);
    assert_ring_request = 1'b1;
    @(ring_tick);
  endtask

  task automatic ring_reset_end(input int probe_seed);
    bit          valid;
    logic [47:0] flit;
    int          far;
    int          near;
    far = NODES - 1 - probe_seed % NODES;
    near = probe_seed % NODES;
    @(ring_tick);
    probes[0] = ring_push(1'b1, {OP_READ, 6'(far), ADDR_NODE, 32'h0});
    probes[1] = ring_push(1'b1, {OP_WRITE, 6'(near), ADDR_FRAC_DELAY, 32'h55});
    probes[2] = ring_push(1'b1, {OP_WRITE, 6'(far), ADDR_DELAY, 32'h63});
    probes[3] = ring_push(1'b1, {OP_READ, 6'(far), ADDR_NODE, 32'h0});
    probes[4] = ring_push(1'b1, {OP_READ, 6'(near), ADDR_FRAC_DELAY, 32'h0});
    release_cycle = ring_cycle + 1;
    for (int index = 0; index < 5; index++) begin
      ring_wait(probes[index], valid, flit);
      if (index < 3 && valid) begin
        fail($sformatf("probe %0d, driven %0d cycles before the ring reset ended, was answered (%012x)",
                       index, 3 - index, flit));
      end
      if (index >= 3 && !valid) begin
        fail($sformatf("probe %0d, driven in cycle %0d after the ring reset ended, was lost", index, index - 2));
      end
    end
    if (result_flit[probes[3] % RESULTS] !== {OP_RESPONSE, 6'(far), ADDR_NODE, read_model(far, ADDR_NODE)}) begin
      fail($sformatf("first access after the ring reset: %012x", result_flit[probes[3] % RESULTS]));
    end
    if (result_flit[probes[4] % RESULTS] !== {OP_RESPONSE, 6'(near), ADDR_FRAC_DELAY, 32'h0}) begin
      fail($sformatf("FRAC_DELAY of node %0d after the ring reset: %012x, the write in the reset took effect",
                     near, result_flit[probes[4] % RESULTS]));
    end
  endtask

  // Latency per hop, from the links alone
  task automatic measure_latency();
    logic [47:0] marker;
    longint      sent_cycle;
    longint      seen [NODES+1];
    int          tag;
    bit          valid;
    logic [47:0] flit;
    marker = {OP_READ, 6'd63, 8'hA5, 32'h1A7E_4C70};
    for (int k = 0; k <= NODES; k++) seen[k] = -1;
    @(ring_tick);
    tag = ring_push(1'b1, marker);
    @(ring_tick);
    sent_cycle = ring_cycle - 1;
    seen[0] = sent_cycle;
    for (int cycle = 0; cycle < 4 * NODES * HOP && seen[NODES] < 0; cycle++) begin
      @(ring_tick);
      for (int k = 1; k <= NODES; k++) begin
        if (seen[k] < 0 && link_valid[k] === 1'b1 && link_data[k] === marker) seen[k] = ring_cycle - 1;
      end
    end
    ring_wait(tag, valid, flit);
    for (int k = 1; k <= NODES; k++) begin
      if (seen[k] < 0) begin
        fail($sformatf("the marker never left node %0d", k - 1));
      end else if (seen[k-1] >= 0 && seen[k] - seen[k-1] != longint'(HOP)) begin
        fail($sformatf("latency of node %0d is %0d ring cycles, not %0d", k - 1, seen[k] - seen[k-1], HOP));
      end
    end
    $display("latency: %s ring cycles through %0d nodes, per hop %s",
             seen[NODES] < 0 ? "?" : $sformatf("%0d", seen[NODES] - sent_cycle), NODES, latency_text(seen));
  endtask

  function automatic string latency_text(input longint seen [NODES+1]);
    string text;
    text = "";
    for (int k = 1; k <= NODES; k++) begin
      if (seen[k] < 0 || seen[k-1] < 0) text = {text, "?"};
      else text = {text, $sformatf("%0d", seen[k] - seen[k-1])};
      if (k < NODES) text = {text, " "};
    end
    return text;
  endfunction

  // Every node number with every operation
  task automatic check_addressing();
    int          tags [64][4];
    bit          valid;
    logic [47:0] flit;
    logic [47:0] sent;
    logic [47:0] expected;
    for (int node = 0; node < 64; node++) begin
      tags[node][0] = ring_push(1'b1, {OP_READ, 6'(node), ADDR_NODE, 32'hFFFF_FFFF});
      tags[node][1] = ring_push(1'b1, {OP_WRITE, 6'(node), ADDR_UNLISTED, 32'hD00D_0000 | 32'(node)});
      tags[node][2] = ring_push(1'b1, {OP_RESPONSE, 6'(node), ADDR_DELAY, 32'hBEEF_0000 | 32'(node)});
      tags[node][3] = ring_push(1'b1, {OP_RESERVED, 6'(node), ADDR_NODE, 32'h0});
    end
    for (int node = 0; node < 64; node++) begin
      for (int kind = 0; kind < 4; kind++) begin
        ring_wait(tags[node][kind], valid, flit);
        case (kind)
          0: sent = {OP_READ, 6'(node), ADDR_NODE, 32'hFFFF_FFFF};
          1: sent = {OP_WRITE, 6'(node), ADDR_UNLISTED, 32'hD00D_0000 | 32'(node)};
          2: sent = {OP_RESPONSE, 6'(node), ADDR_DELAY, 32'hBEEF_0000 | 32'(node)};
          default: sent = {OP_RESERVED, 6'(node), ADDR_NODE, 32'h0};
        endcase
        expected = sent;
        if (node < NODES && kind == 0) expected = {OP_RESPONSE, sent[45:32], read_model(node, ADDR_NODE)};
        if (node < NODES && kind == 1) expected = {OP_RESPONSE, sent[45:0]};
        if (!valid || flit !== expected) begin
          fail($sformatf("%s: %012x left the chain as %012x (valid %0d), expected %012x",
                         node_name(node), sent, flit, valid, expected));
        end
      end
    end
  endtask

  // Write and read in successive slots
  task automatic check_order();
    int          tags [NODES][3];
    bit          valid;
    logic [47:0] flit;
    for (int k = 0; k < NODES; k++) begin
      tags[k][0] = ring_push(1'b1, {OP_WRITE, 6'(k), ADDR_FRAC_DELAY, 32'(k + 100)});
      tags[k][1] = ring_push(1'b1, {OP_READ, 6'(k), ADDR_FRAC_DELAY, 32'h0});
      tags[k][2] = ring_push(1'b1, {OP_READ, 6'(NODES - 1 - k), ADDR_FRAC_DELAY, 32'h0});
    end
    for (int k = 0; k < NODES; k++) begin
      ring_wait(tags[k][1], valid, flit);
      if (flit[31:0] !== 32'(k + 100)) begin
        fail($sformatf("node %0d: FRAC_DELAY read right after its write gives %08x, not %08x", k, flit[31:0], k + 100));
      end
    end
    write_every_node(ADDR_FRAC_DELAY, 32'h0);
  endtask

  // Random traffic
  task automatic random_traffic(input int cycles, input int share);
    background_share = share;
    background_on = 1'b1;
    repeat (cycles) @(ring_tick);
    background_on = 1'b0;
    repeat (NODES * HOP + 2) @(ring_tick);
  endtask

  // Configuration of one node alone
  logic [31:0] config_before [NODES][CONFIG_COUNT];
  logic [31:0] status_before [NODES];
  logic [31:0] stamp_before [NODES];

  function automatic logic [31:0] trial_value(input int target, input int index);
    case (index)
      0: return 32'(40 + 9 * target);
      1: return 32'(8 * target + 3);
      2: return {11'd0, 5'(10 + target), 3'd0, 5'(6 + target), 3'd0, 5'(2 + target % 3)};
      3: return {8'd0, 8'(32 + target), 16'(700 + 50 * target)};
      4: return {15'd0, 1'(target % 2), 8'(48 + target), 8'(target)};
      default: return 32'(20 * target + index);
    endcase
  endfunction

  task automatic check_isolation(input int target);
    string when;
    when = $sformatf("after node %0d was configured", target);
    read_configuration();
    config_before = config_read;
    read_apply_status();
    status_before = apply_status;
    fetch_every_node(3'd2);
    for (int k = 0; k < NODES; k++) stamp_before[k] = fetched[k][63:32];

    for (int index = 0; index < CONFIG_COUNT; index++) ring_write(target, config_address(index), trial_value(target, index));
    ring_write(target, ADDR_APPLY, 32'h0);
    wait_applied('1, when);

    read_configuration();
    for (int k = 0; k < NODES; k++) begin
      for (int index = 0; index < CONFIG_COUNT; index++) begin
        logic [31:0] expected;
        expected = k == target ? stored_value(config_address(index), trial_value(target, index)) : config_before[k][index];
        if (config_read[k][index] !== expected) begin
          fail($sformatf("node %0d %s: register %02x reads %08x, expected %08x", k, when,
                         config_address(index), config_read[k][index], expected));
        end
      end
    end
    for (int k = 0; k < NODES; k++) begin
      int expected;
      expected = int'(status_before[k][15:8]) + (k == target ? 1 : 0);
      if (int'(apply_status[k][15:8]) != expected) begin
        fail($sformatf("node %0d %s: %0d transfers, expected %0d", k, when, apply_status[k][15:8], expected));
      end
    end
    fetch_every_node(3'd2);
    for (int k = 0; k < NODES; k++) begin
      if (k == target && !(fetched[k][63:32] > stamp_before[k] && fetched[k][63:32] <= fetched[k][31:0])) begin
        fail($sformatf("node %0d %s: apply stamp %0d (was %0d, steps now %0d)", k, when,
                       fetched[k][63:32], stamp_before[k], fetched[k][31:0]));
      end
      if (k != target && fetched[k][63:32] !== stamp_before[k]) begin
        fail($sformatf("node %0d %s: apply stamp moved from %0d to %0d", k, when, stamp_before[k], fetched[k][63:32]));
      end
    end
  endtask

  // Run
  int          transfers [NODES];
  logic [31:0] stamps [NODES];
  logic [NODES-1:0] even_nodes;

  initial begin : main
    for (int k = 0; k < NODES; k++) begin
      symbols_out[k] = 0;
      answered[k] = 0;
      for (int slot = 0; slot < HOP; slot++) pipe[k][slot] = '0;
    end
    driven = '0;
    for (int index = 0; index < RESULTS; index++) begin
      result_done[index] = 1'b0;
      result_valid[index] = 1'b0;
      result_flit[index] = '0;
    end
    shadow_reset();
    for (int k = 0; k < NODES; k++) even_nodes[k] = k % 2 == 0;

    // Power-up, with the even nodes' cores released before the ring
    #1.0;
    rst_n = '0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    zero_check = '1;
    core_checked = 1'b1;
    repeat (4) @(ring_tick);
    release_core_reset(even_nodes);
    repeat (4) @(ring_tick);
    ring_reset_end(0);
    read_apply_status();
    for (int k = 0; k < NODES; k++) begin
      if (!even_nodes[k] && (apply_status[k][2:0] != 3'b100 || apply_status[k][15:8] != 8'd0)) begin
        fail($sformatf("node %0d: APPLY status %08x while its core is in reset", k, apply_status[k]));
      end
    end
    release_core_reset(~even_nodes);
    for (int k = 0; k < NODES; k++) begin
      transfers[k] = 1;
      stamps[k] = 0;
    end
    expect_running(transfers, stamps, "after power-up");

    // Latency, addressing and order
    measure_latency();
    check_addressing();
    check_order();
    random_traffic(400, 128);
    $display("addressing and pass-through: %0d flits left the chain, %0d unchanged (%0d for nonexistent nodes)",
             exit_flits, exit_unchanged, exit_foreign);

    // Isolation, node by node
    for (int target = 0; target < NODES; target++) check_isolation(target);
    $display("isolation: each node configured alone, every node read back after each");

    // Ring reset alone in mid-traffic
    // The registers return to their defaults while every core runs on.
    fetch_every_node(3'd2);
    for (int k = 0; k < NODES; k++) stamps[k] = fetched[k][63:32];
    background_share = 128;
    background_on = 1'b1;
    repeat (20) @(ring_tick);
    ring_reset_begin();
    background_on = 1'b0;
    repeat (3) @(ring_tick);
    ring_reset_end(3);
    expect_defaults("after the ring reset alone");
    for (int k = 0; k < NODES; k++) transfers[k] = 0;
    expect_running(transfers, stamps, "after the ring reset alone");

    // Both resets of the whole chain in mid-traffic, odd cores first
    for (int target = 0; target < NODES; target++) ring_write(target, ADDR_DELAY, 32'(60 + target));
    background_on = 1'b1;
    repeat (20) @(ring_tick);
    ring_reset_begin();
    background_on = 1'b0;
    assert_core_reset('1);
    repeat (8) @(ring_tick);
    release_core_reset(~even_nodes);
    repeat (4) @(ring_tick);
    ring_reset_end(5);
    repeat (4) @(ring_tick);
    release_core_reset(even_nodes);
    for (int k = 0; k < NODES; k++) begin
      transfers[k] = 1;
      stamps[k] = 0;
    end
    expect_running(transfers, stamps, "after the chain reset");
    expect_defaults("after the chain reset");
    random_traffic(200, 96);

    $display("exit of the chain: %0d flits, %0d unchanged, %0d for nonexistent nodes, %0d lost in ring resets",
             exit_flits, exit_unchanged, exit_foreign, exit_lost);
    for (int k = 0; k < NODES; k++) $write("node %0d answered %0d%s", k, answered[k], k < NODES - 1 ? ", " : "\n");
    $display("%0d ring cycles, %0d core cycles, %0.1f us simulated", ring_cycle, core_cycles, $realtime / 1000.0);
    for (int k = 0; k < NODES; k++) begin
      if (answered[k] == 0) fail($sformatf("node %0d answered nothing", k));
    end
    if (exit_foreign == 0) fail("no flit for a nonexistent node left the chain");
    $display("RING8 %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
