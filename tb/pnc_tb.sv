// Top-level testbench of pnc, driven by the run scripts in tests/cases
module pnc_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // script operations, as written by tests/cases/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_STIM = 8'h02;
  localparam logic [7:0] OP_STIM_START = 8'h03;
  localparam logic [7:0] OP_EXPECT = 8'h04;
  localparam logic [7:0] OP_ALT = 8'h05;
  localparam logic [7:0] OP_MODE = 8'h06;
  localparam logic [7:0] OP_POWER_UP = 8'h10;
  localparam logic [7:0] OP_CORE_RESET = 8'h11;
  localparam logic [7:0] OP_RING_RESET = 8'h12;
  localparam logic [7:0] OP_BOTH_RESET = 8'h13;
  localparam logic [7:0] OP_RUN = 8'h20;
  localparam logic [7:0] OP_WAIT_RUN = 8'h21;
  localparam logic [7:0] OP_IDLE = 8'h22;
  localparam logic [7:0] OP_GAPS = 8'h23;
  localparam logic [7:0] OP_WRITE = 8'h30;
  localparam logic [7:0] OP_READ = 8'h31;
  localparam logic [7:0] OP_APPLY = 8'h32;
  localparam logic [7:0] OP_FETCH = 8'h33;
  localparam logic [7:0] OP_HCMD = 8'h34;
  localparam logic [7:0] OP_FLIT = 8'h35;
  localparam logic [7:0] OP_BURST = 8'h36;
  localparam logic [7:0] OP_WAIT_APPLY = 8'h37;
  localparam logic [7:0] OP_WAIT_FETCH = 8'h38;
  localparam logic [7:0] OP_WAIT_HCMD = 8'h39;
  localparam logic [7:0] OP_NO_JUMP = 8'h3A;
  localparam logic [7:0] OP_LOOP_FIGURE = 8'h3B;

  localparam int RUN_KEEP_HIGH = 1;
  localparam int RUN_BACKGROUND = 2;
  localparam int RUN_GAPS = 4;
  localparam int RUN_FIGURE = 8;

  localparam int CR_MID_TRAFFIC = 1;
  localparam int CR_APPLY_IN_FLIGHT = 2;
  localparam int CR_FETCH = 4;
  localparam int CR_ACCESS_AFTER = 8;
  localparam int CR_FETCH_IN_FLIGHT = 16;
  localparam int CR_STATUS_PROBE = 32;

  localparam int RR_APPLY_IN_FLIGHT = 1;
  localparam int RR_PROBE = 2;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_APPLY = 8'h20;
  localparam logic [7:0] ADDR_HISTORY_CMD = 8'h21;
  localparam logic [7:0] ADDR_FETCH = 8'h22;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
  localparam logic [31:0] BLOCK_ID = 32'h504E4301;

  localparam int MAX_OPS = 8192;
  localparam int MAX_LINES = 4096;
  localparam int POLLS = 200;
  localparam int STATUS_READS = 20;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adv_en = 1'b0;
  logic [255:0] sym_in = '0;
  logic [255:0] sym_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pnc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .adv_en         (adv_en),
    .sym_in         (sym_in),
    .sym_out        (sym_out),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run selection and scripts
  string        test_name = "workload";
  int           gap_seed_override = 0;
  real          clk_period = 0.888889;
  real          ring_period = 5.0;
  logic [127:0] ops [MAX_OPS];
  logic [287:0] main_vectors [MAX_LINES];
  logic [287:0] own_vectors [MAX_LINES];
  int           main_lines = 0;
  int           own_lines = 0;

  // failure report; the first failure ends the run
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (failed) return;
    failed = 1'b1;
    $display("MISMATCH run %s at %0.3f ns: %s", test_name, $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // clocks
  initial begin : core_clock
    realtime start;
    longint  edges;
    void'($value$plusargs("period_ns=%f", clk_period));
    start = 0.3;
    edges = 0;
    #(start);
    forever begin
      clk = 1'b1;
      #(start + (edges + 0.5) * clk_period - $realtime);
      clk = 1'b0;
      edges++;
      #(start + edges * clk_period - $realtime);
    end
  end

  initial begin : ring_clock
    realtime start;
    longint  edges;
    start = 1.37;
    edges = 0;
    #(start);
    forever begin
      ring_clk = 1'b1;
      #(start + (edges + 0.5) * ring_period - $realtime);
      ring_clk = 1'b0;
      edges++;
      #(start + edges * ring_period - $realtime);
    end
  end

  // watchdog
  longint watchdog_ns = 150000;

  initial begin : watchdog
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: the run did not finish within %0d ns", watchdog_ns));
  end

  // helpers
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int clamp8(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic logic [31:0] checksum(input logic [255:0] word);
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < 8; index++) begin
      value = {value[26:0], value[31:27]};
      value = value ^ word[32 * index +: 32];
    end
    return value;
  endfunction

  function automatic string lane_text(input logic [15:0] lane);
    return $sformatf("(%0d,%0d)", $signed(lane[15:8]), $signed(lane[7:0]));
  endfunction

  function automatic string lanes_differing(input logic [255:0] expected, input logic [255:0] got);
    string text;
    int    shown;
    text = "";
    shown = 0;
    for (int lane = 0; lane < 16; lane++) begin
      if (expected[16 * lane +: 16] !== got[16 * lane +: 16] && shown < 4) begin
        text = {text, $sformatf(" lane %0d expected %s got %s;", lane,
                                lane_text(expected[16 * lane +: 16]), lane_text(got[16 * lane +: 16]))};
        shown++;
      end
    end
    return text;
  endfunction

  // garbage for inputs that must be ignored
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise32();
    noise_state = xorshift(noise_state);
    return noise_state;
  endfunction

  function automatic logic [255:0] noise256();
    logic [255:0] word;
    for (int index = 0; index < 8; index++) begin
      word[32 * index +: 32] = noise32();
    end
    return word;
  endfunction

  // sine and cosine table of the specification
  int cos_table [1024];
  int sin_table [1024];

  initial begin : tables
    int quarter [257];
    for (int index = 0; index < 257; index++) begin
      quarter[index] = int'($floor(127.0 * $sin(2.0 * 3.141592653589793 * index / 1024.0) + 0.5));
    end
    for (int index = 0; index < 1024; index++) begin
      int quadrant;
      int offset;
      int magnitude;
      quadrant = index >> 8;
      offset = index & 255;
      magnitude = (quadrant % 2 == 0) ? quarter[offset] : quarter[256 - offset];
      sin_table[index] = (quadrant < 2) ? magnitude : -magnitude;
    end
    for (int index = 0; index < 1024; index++) begin
      cos_table[index] = sin_table[(index + 256) & 1023];
    end
  end

  // stimulus generator; tests/cases/gen_cases.py holds the same one
  localparam int STIM_BASE = 64;
  localparam int STIM_PREFILL = 896;

  logic [31:0] stim_param [32];
  logic [31:0] stim_buffer [1024];
  logic [31:0] stim_generated;
  logic [31:0] stim_phase;
  logic [31:0] stim_rng_data;
  logic [31:0] stim_rng_phase;
  logic [31:0] stim_jump_index;
  int          stim_step;

  function automatic void stim_advance();
    logic [31:0] increment;
    if (stim_generated == stim_jump_index) begin
      stim_phase = stim_phase + stim_param[8];
    end
    stim_buffer[stim_generated % 1024] = stim_phase;
    stim_rng_phase = xorshift(stim_rng_phase);
    increment = stim_param[1];
    if (stim_param[2] != 0) begin
      increment = increment + 32'((int'(stim_rng_phase >> 16) - 32768) <<< (stim_param[2] - 1));
    end
    stim_phase = stim_phase + increment;
    stim_generated++;
  endfunction

  function automatic void stim_start();
    stim_rng_data = stim_param[0];
    stim_rng_phase = xorshift(stim_param[0] ^ 32'h2545F491);
    stim_phase = stim_rng_phase;
    stim_jump_index = STIM_BASE + 8 * stim_param[7];
    stim_generated = 0;
    for (int index = 0; index < STIM_PREFILL; index++) begin
      stim_advance();
    end
    stim_step = 0;
  endfunction

  function automatic logic [31:0] stim_random();
    stim_rng_data = xorshift(stim_rng_data);
    return stim_rng_data;
  endfunction

  function automatic logic [255:0] stim_next();
    int          points_i [2][8];
    int          points_q [2][8];
    logic [255:0] word;
    int          amplitude;
    int          pilot;
    if (stim_step != 0) begin
      for (int index = 0; index < 8; index++) begin
        stim_advance();
      end
    end
    amplitude = int'(stim_param[3]);
    pilot = int'(stim_param[4]);

    // zero-sum 16-QAM per polarization
    for (int p = 0; p < 2; p++) begin
      for (int index = 0; index < 4; index++) begin
        logic [31:0] r;
        r = stim_random();
        if (stim_param[6] == 0) begin
          points_i[p][index] = (2 * int'(r[1:0]) - 3) * amplitude;
          points_q[p][index] = (2 * int'(r[3:2]) - 3) * amplitude;
        end else begin
          points_i[p][index] = int'($signed(stim_param[16 + int'(r[3:0])][15:8]));
          points_q[p][index] = int'($signed(stim_param[16 + int'(r[3:0])][7:0]));
        end
        points_i[p][index + 4] = -points_i[p][index];
        points_q[p][index + 4] = -points_q[p][index];
      end
      for (int index = 7; index > 0; index--) begin
        int swap;
        int held;
        swap = int'(stim_random() % (index + 1));
        held = points_i[p][index];
        points_i[p][index] = points_i[p][swap];
        points_i[p][swap] = held;
        held = points_q[p][index];
        points_q[p][index] = points_q[p][swap];
        points_q[p][swap] = held;
      end
    end

    word = '0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] pilot_index;
      logic [31:0] data_index;
      int          pilot_entry;
      int          data_entry;
      pilot_index = STIM_BASE + 8 * stim_step + k;
      data_index = pilot_index + stim_param[5];
      if (stim_param[6] == 0) begin
        pilot_entry = int'(stim_buffer[pilot_index % 1024] >> 22);
      end else begin
        pilot_entry = int'(stim_param[9] >> 22);
      end
      data_entry = int'(stim_buffer[data_index % 1024] >> 22);
      for (int p = 0; p < 2; p++) begin
        int lane_i;
        int lane_q;
        if (stim_param[6] == 0) begin
          int value_i;
          int value_q;
          value_i = points_i[p][k] * cos_table[data_entry] - points_q[p][k] * sin_table[data_entry]
                    + pilot * cos_table[pilot_entry];
          value_q = points_i[p][k] * sin_table[data_entry] + points_q[p][k] * cos_table[data_entry]
                    + pilot * sin_table[pilot_entry];
          lane_i = clamp8((value_i + 64) >>> 7);
          lane_q = clamp8((value_q + 64) >>> 7);
        end else begin
          lane_i = clamp8(points_i[p][k] + ((pilot * cos_table[pilot_entry] + 64) >>> 7));
          lane_q = clamp8(points_q[p][k] + ((pilot * sin_table[pilot_entry] + 64) >>> 7));
        end
        word[16 * (2 * k + p) +: 16] = {8'(lane_i), 8'(lane_q)};
      end
    end
    stim_step++;
    return word;
  endfunction

  // core side: symbols, steps and the core reset
  //
  // The driver works at every falling edge of clk. A cycle whose previous
  // cycle drove adv_en high is enabled, and its closing edge is step `step`;
  // sym_in carries X_step in it and garbage in every other cycle.
  localparam int CORE_IN_RESET = 0;
  localparam int CORE_RUNNING = 1;

  int           core_mode = CORE_IN_RESET;
  bit           zero_check = 1'b0;
  bit           reset_adv = 1'b0;
  bit           counted_last = 1'b0;
  bit           step_pending = 1'b0;
  int           step = 0;
  int           issued = 0;
  int           target = 0;
  bit           keep_high = 1'b0;
  bit           gaps_on = 1'b0;
  int           gap_left = 0;
  logic [31:0]  gap_state = 32'h0BAD_5EED;
  int           gap_probability = 0;
  int           gap_longest = 1;
  int           table_select = 0;
  int           table_base = 0;
  bit           alt_on = 1'b0;
  int           alt_select = 0;
  int           alt_base = 0;
  bit           main_ok = 1'b1;
  bit           alt_ok = 1'b1;
  logic [255:0] expected_out = '0;
  logic [255:0] alt_out = '0;
  longint       core_cycles = 0;
  event         core_tick;

  bit           figure_on = 1'b0;
  bit           figure_started = 1'b0;
  int           figure_steps = 0;
  int           figure_enabled = 0;
  int           figure_valid = 0;
  realtime      figure_start_ns = 0.0;
  realtime      figure_end_ns = 0.0;

  function automatic logic [287:0] vector_line(input int select, input int base, input int s);
    int line;
    line = base + s;
    if (select == 0) begin
      if (line >= main_lines) fail($sformatf("no expected vector for step %0d (main.vec line %0d)", s, line));
      return main_vectors[line];
    end
    if (line >= own_lines) fail($sformatf("no expected vector for step %0d (%s.vec line %0d)", s, test_name, line));
    return own_vectors[line];
  endfunction

  function automatic bit gap_now();
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    gap_state = xorshift(gap_state);
    if (int'(gap_state[7:0]) >= gap_probability) return 1'b0;
    case (gap_state[9:8])
      2'd0, 2'd1: gap_left = 0;
      2'd2: gap_left = 1 + int'(gap_state[23:16]) % gap_longest;
      default: gap_left = gap_state[15:12] == 0 ? 40 + int'(gap_state[23:16]) % 80 : int'(gap_state[23:16]) % gap_longest;
    endcase
    return 1'b1;
  endfunction

  task automatic core_cycle();
    logic [287:0] line;
    bit           drive;
    core_cycles++;

    if (core_mode == CORE_IN_RESET) begin
      if (zero_check && sym_out !== '0) begin
        fail($sformatf("sym_out not zero in the core's reset state:%s", lanes_differing('0, sym_out)));
      end
      sym_in = noise256();
      adv_en = reset_adv;
      counted_last = 1'b0;
      step_pending = 1'b0;
      ->core_tick;
      return;
    end

    // the edge that began this cycle was a step
    if (step_pending) begin
      line = vector_line(table_select, table_base, step);
      expected_out = line[255:0];
      if (alt_on) alt_out = vector_line(alt_select, alt_base, step)[255:0];
      if (figure_on) begin
        if (!figure_started && expected_out != '0) begin
          figure_started = 1'b1;
          figure_start_ns = $realtime;
        end
        if (figure_started) begin
          figure_steps++;
          if (expected_out != '0) figure_valid++;
          figure_end_ns = $realtime;
        end
      end
      step++;
      step_pending = 1'b0;
    end

    // sym_out after every edge
    if (alt_on) begin
      if (sym_out !== expected_out) main_ok = 1'b0;
      if (sym_out !== alt_out) alt_ok = 1'b0;
      if (!main_ok && !alt_ok) begin
        fail($sformatf("sym_out after step %0d matches neither outcome of the interrupted apply: against the old configuration%s against the new one%s",
                       step - 1, lanes_differing(expected_out, sym_out), lanes_differing(alt_out, sym_out)));
      end
    end else if (sym_out !== expected_out) begin
      fail($sformatf("sym_out after step %0d (%0d steps since the reset state ended):%s",
                     step - 1, step, lanes_differing(expected_out, sym_out)));
    end

    // this cycle
    if (counted_last) begin
      line = vector_line(table_select, table_base, step);
      sym_in = stim_next();
      if (checksum(sym_in) != line[287:256]) begin
        fail($sformatf("testbench stimulus of step %0d differs from the generator's (checksum %08x, expected %08x)",
                       step, checksum(sym_in), line[287:256]));
      end
      step_pending = 1'b1;
      if (figure_on && figure_started) figure_enabled++;
    end else begin
      sym_in = noise256();
    end

    // adv_en for the next step
    drive = 1'b0;
    counted_last = 1'b0;
    if (issued < target) begin
      if (!(gaps_on && gap_now())) begin
        drive = 1'b1;
        counted_last = 1'b1;
        issued++;
      end
    end else if (keep_high) begin
      drive = 1'b1;
    end
    adv_en = drive;
    ->core_tick;
  endtask

  always @(negedge clk) core_cycle();

  task automatic wait_core_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  // the core leaves its reset state; adv_en has been low for two cycles
  task automatic core_start();
    wait_core_cycles(2);
    step = 0;
    issued = 0;
    target = 0;
    step_pending = 1'b0;
    counted_last = 1'b0;
    keep_high = 1'b0;
    expected_out = '0;
    alt_on = 1'b0;
    core_mode = CORE_RUNNING;
  endtask

  task automatic run_steps(input int count, input int flags);
    keep_high = (flags & RUN_KEEP_HIGH) != 0;
    gaps_on = (flags & RUN_GAPS) != 0;
    figure_on = (flags & RUN_FIGURE) != 0;
    main_ok = 1'b1;
    alt_ok = 1'b1;
    target = issued + count;
    if ((flags & RUN_BACKGROUND) == 0) wait_run();
  endtask

  task automatic wait_run();
    while (step != target) @(core_tick);
    gaps_on = 1'b0;
    if (alt_on) begin
      if (main_ok && alt_ok) fail("both outcomes of the interrupted apply fit the output; the run cannot tell them apart");
      if (alt_ok) begin
        $display("run %s: the interrupted apply landed whole", test_name);
        expected_out = alt_out;
        table_select = alt_select;
        table_base = alt_base;
      end else begin
        $display("run %s: the interrupted apply was dropped whole", test_name);
      end
      alt_on = 1'b0;
    end
  endtask

  // ring side
  //
  // The driver works at every falling edge of ring_clk: it checks the flit
  // that went in two cycles before and drives the next one, from the
  // request queue or else background traffic for other nodes.
  logic [5:0]  node_id = '0;
  longint      ring_cycle = 0;
  longint      ring_sampled = 0;
  bit          ring_dead = 1'b1;
  bit          ring_released = 1'b0;
  longint      ring_dead_until = 0;
  bit          background_on = 1'b1;
  logic [31:0] ring_noise = 32'hC0FF_EE11;

  typedef struct packed {
    logic        valid;
    logic [47:0] flit;
    logic [31:0] expect_data;
    logic [31:0] mask;
    logic        expect_lost;
    int          tag;
  } request_t;

  request_t    request_queue [$];
  request_t    slot_request [8];
  bit          slot_lost [8];
  logic [47:0] result_flit [1024];
  bit          result_valid [1024];
  bit          result_done [1024];
  int          next_tag = 1;
  event        ring_tick;

  function automatic logic [47:0] expected_flit(input request_t request);
    logic [1:0] op;
    op = request.flit[47:46];
    if ((op == 2'd0 || op == 2'd1) && request.flit[45:40] == node_id) begin
      return {2'd2, request.flit[45:32], op == 2'd0 ? request.flit[31:0] : request.expect_data};
    end
    return request.flit;
  endfunction

  function automatic bit is_ours(input request_t request);
    return (request.flit[47:46] == 2'd0 || request.flit[47:46] == 2'd1) && request.flit[45:40] == node_id;
  endfunction

  task automatic ring_cycle_step();
    int       slot;
    request_t request;
    logic [47:0] expected;
    bit       lost;

    // the flit driven two cycles ago; from power-up, after the reset has acted
    if (ring_cycle >= 4) begin
      slot = int'((ring_cycle - 2) % 8);
      request = slot_request[slot];
      lost = slot_lost[slot];
      if (lost || !request.valid) begin
        if (ring_out_valid !== 1'b0) begin
          fail($sformatf("ring_out_valid high two cycles after %s", lost ? "a flit that the ring reset must drop" : "an idle slot"));
        end
      end else begin
        expected = expected_flit(request);
        if (ring_out_valid !== 1'b1) begin
          fail($sformatf("flit %012x went in but nothing came out two ring cycles later", request.flit));
        end
        if (is_ours(request) && request.flit[47:46] == 2'd1) begin
          if (ring_out_data[47:32] !== expected[47:32] || (ring_out_data[31:0] & request.mask) !== (expected[31:0] & request.mask)) begin
            fail($sformatf("read of register %02x: response %012x, expected %012x under mask %08x",
                           request.flit[39:32], ring_out_data, expected, request.mask));
          end
        end else if (ring_out_data !== expected) begin
          fail($sformatf("flit %012x came out as %012x, expected %012x", request.flit, ring_out_data, expected));
        end
      end
      if (request.tag != 0) begin
        if (request.expect_lost && !lost) fail($sformatf("flit %012x was answered but the ring reset must drop it", request.flit));
        result_flit[request.tag % 1024] = ring_out_data;
        result_valid[request.tag % 1024] = !lost && request.valid;
        result_done[request.tag % 1024] = 1'b1;
      end
    end

    // the next flit
    if (ring_dead && ring_released && ring_cycle > ring_dead_until) ring_dead = 1'b0;
    if (request_queue.size() != 0) begin
      request = request_queue.pop_front();
    end else begin
      ring_noise = xorshift(ring_noise);
      request = '0;
      request.valid = background_on && ring_noise[1:0] == 2'd0;
      request.flit = {ring_noise[31:30], ring_noise[29:24], ring_noise[23:16], xorshift(ring_noise)};
      if (request.flit[45:40] == node_id) request.flit[45:40] = ~node_id;
    end
    slot = int'(ring_cycle % 8);
    slot_request[slot] = request;
    slot_lost[slot] = ring_dead;
    ring_in_valid = request.valid;
    ring_in_data = request.flit;
    ring_cycle++;
    ->ring_tick;
  endtask

  always @(negedge ring_clk) ring_cycle_step();

  always @(posedge ring_clk) ring_sampled = ring_cycle;

  task automatic ring_push(input logic valid, input logic [47:0] flit, input logic [31:0] expect_data,
                           input logic [31:0] mask, input bit expect_lost, output int tag);
    request_t request;
    request.valid = valid;
    request.flit = flit;
    request.expect_data = expect_data;
    request.mask = mask;
    request.expect_lost = expect_lost;
    request.tag = next_tag;
    result_done[next_tag % 1024] = 1'b0;
    tag = next_tag;
    next_tag++;
    request_queue.push_back(request);
  endtask

  task automatic ring_wait(input int tag, output bit valid, output logic [47:0] flit);
    while (!result_done[tag % 1024]) @(ring_tick);
    valid = result_valid[tag % 1024];
    flit = result_flit[tag % 1024];
  endtask

  task automatic ring_access(input logic [1:0] op, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] value);
    int          tag;
    bit          valid;
    logic [47:0] flit;
    while (ring_dead && !(ring_released && ring_cycle > ring_dead_until)) @(ring_tick);
    ring_push(1'b1, {op, node_id, address, data}, 32'h0, 32'h0, 1'b0, tag);
    ring_wait(tag, valid, flit);
    if (!valid) fail($sformatf("ring request %0d to register %02x got no response", op, address));
    value = flit[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(2'd0, address, data, value);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_access(2'd1, address, 32'hFFFF_FFFF, value);
  endtask

  // ring at a falling edge plus 1 ns, so that a flit pushed now goes out next
  task automatic ring_sync();
    @(ring_tick);
    #1;
  endtask

  // configuration transfers and fetches
  logic [63:0] last_fetch = '0;

  task automatic wait_apply(input int low, input int high);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(ADDR_APPLY, status);
      polls++;
      if (polls > POLLS) fail($sformatf("APPLY status stays %08x: no transfer lands", status));
    end while (status[3:0] != 4'd0);
    if (int'(status[15:8]) < low || int'(status[15:8]) > high) begin
      fail($sformatf("transfer count %0d after the apply, expected %0d..%0d", status[15:8], low, high));
    end
  endtask

  task automatic fetch_wait(input logic [31:0] expected_status, input logic [63:0] expected_data, input string what);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    polls = 0;
    do begin
      ring_read(ADDR_FETCH, status);
      polls++;
      if (polls > POLLS) fail($sformatf("%s: FETCH status stays %08x, never ready", what, status));
    end while (status[0] || !status[1]);
    ring_read(ADDR_FETCH_DATA_LO, low);
    ring_read(ADDR_FETCH_DATA_HI, high);
    if (status !== expected_status || {high, low} !== expected_data) begin
      fail($sformatf("%s at step %0d: status %08x data %016x, expected status %08x data %016x",
                     what, step, status, {high, low}, expected_status, expected_data));
    end
    last_fetch = {high, low};
  endtask

  task automatic fetch_wait_either(input logic [31:0] first, input logic [31:0] second,
                                  input logic [63:0] expected_data, input string what);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int          polls;
    polls = 0;
    do begin
      ring_read(ADDR_FETCH, status);
      polls++;
      if (polls > POLLS) fail($sformatf("%s: FETCH status stays %08x, never ready", what, status));
    end while (status[0] || !status[1]);
    ring_read(ADDR_FETCH_DATA_LO, low);
    ring_read(ADDR_FETCH_DATA_HI, high);
    if ((status !== first && status !== second) || {high, low} !== expected_data) begin
      fail($sformatf("%s: status %08x data %016x, expected status %08x or %08x with data %016x",
                     what, status, {high, low}, first, second, expected_data));
    end
  endtask

  task automatic fetch(input logic [23:0] request, input logic [31:0] expected_status, input logic [63:0] expected_data);
    ring_write(ADDR_FETCH, {16'h0, request[15:8], 5'h0, request[2:0]});
    fetch_wait(expected_status, expected_data, $sformatf("fetch of kind %0d address %0d", request[2:0], request[15:8]));
  endtask

  task automatic history_wait(input logic [31:0] expected_status);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ring_read(ADDR_HISTORY_CMD, status);
      polls++;
      if (polls > POLLS) fail("HISTORY_CMD stays busy");
    end while (status[0]);
    if (status !== expected_status) begin
      fail($sformatf("HISTORY_CMD status %08x, expected %08x", status, expected_status));
    end
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    reset_adv = adv_en;
    core_mode = CORE_IN_RESET;
    zero_check = 1'b0;
    @(posedge clk);
    zero_check = 1'b1;
  endtask

  task automatic release_core_reset();
    @(core_tick);
    #(0.2 * clk_period);
    rst_n = 1'b1;
  endtask

  // every flit that has not reached the output register yet is lost
  task automatic assert_ring_reset();
    for (longint index = ring_sampled - 1; index < ring_cycle; index++) begin
      if (index >= 0) slot_lost[int'(index % 8)] = 1'b1;
    end
    ring_dead = 1'b1;
    ring_released = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  // released after a falling edge; the flit of that cycle and of the next
  // arrive in the two cycles that the node still ignores
  task automatic release_ring_reset();
    ring_rst_n = 1'b1;
    ring_dead_until = ring_cycle;
    ring_released = 1'b1;
  endtask

  task automatic wait_landed(input int count);
    reset_adv = 1'b0;
    wait_core_cycles(2);
    wait_apply(count, count);
    core_start();
  endtask

  task automatic power_up(input int order, input int count);
    core_mode = CORE_IN_RESET;
    reset_adv = 1'b0;
    wait_core_cycles(4);
    zero_check = 1'b1;
    wait_core_cycles(8);
    if (order == 0) begin
      ring_sync();
      release_ring_reset();
      repeat (3) @(ring_tick);
      release_core_reset();
    end else begin
      // the core first, with adv_en high while it waits for the ring
      release_core_reset();
      reset_adv = 1'b1;
      wait_core_cycles(40);
      reset_adv = 1'b0;
      #(2000.0);
      ring_sync();
      release_ring_reset();
    end
    wait_landed(count);
  endtask

  // APPLY status read in every ring cycle as the core reset ends, with no
  // write to APPLY. Once the core is seen out of reset, only the cycle that
  // holds the link reset longer and the cycle of the automatic start may
  // show config_needed with no transfer in flight.
  task automatic release_with_status_probe(input int count);
    int          tags [STATUS_READS];
    bit          valid;
    logic [47:0] flit;
    longint      first;
    longint      released;
    logic [31:0] status;
    bit          seen_out;
    int          waiting;

    ring_sync();
    first = ring_cycle;
    for (int index = 0; index < STATUS_READS; index++) begin
      ring_push(1'b1, {2'd1, node_id, ADDR_APPLY, 32'h0}, 32'h0, 32'h0, 1'b0, tags[index]);
    end
    repeat (3) @(ring_tick);
    release_core_reset();
    released = ring_cycle;
    ring_wait(tags[STATUS_READS - 1], valid, flit);

    seen_out = 1'b0;
    waiting = 0;
    for (int index = 0; index < STATUS_READS; index++) begin
      longint driven;
      ring_wait(tags[index], valid, flit);
      if (!valid) fail($sformatf("APPLY status read %0d as the core reset ends got no response", index));
      status = flit[31:0];
      driven = first + index;
      if (driven < released - 1 && !status[2]) begin
        fail($sformatf("APPLY status read %0d, before rst_n rose, is %08x: core_in_reset clear", index, status));
      end
      if (driven >= released + 4 && status[2]) begin
        fail($sformatf("APPLY status read %0d, %0d ring cycles after rst_n rose, still shows the core in reset (%08x)",
                       index, driven - released, status));
      end
      if (int'(status[15:8]) > count) begin
        fail($sformatf("APPLY status read %0d counts %0d transfers, expected at most %0d", index, status[15:8], count));
      end
      if (!status[2]) seen_out = 1'b1;
      if (seen_out && status[3] && !status[0]) begin
        waiting++;
        if (waiting > 2) begin
          fail($sformatf("APPLY status read %0d (%08x): the core has left reset and needs configuration for %0d ring cycles, and no transfer starts",
                         index, status, waiting));
        end
      end
    end
    if (!seen_out) fail("APPLY status never shows the core out of reset after rst_n rose");
  endtask

  task automatic core_reset(input int flags, input int count);
    int          tag;
    bit          valid;
    logic [47:0] flit;
    logic [31:0] status;

    if ((flags & (CR_APPLY_IN_FLIGHT | CR_FETCH_IN_FLIGHT)) != 0) begin
      // the reset lands while the request crosses to the core
      ring_sync();
      ring_push(1'b1, {2'd0, node_id, (flags & CR_APPLY_IN_FLIGHT) != 0 ? ADDR_APPLY : ADDR_FETCH, 32'h4},
                32'h0, 32'h0, 1'b0, tag);
      @(ring_tick);
      @(posedge ring_clk);
      // a fetch is taken one cycle after it arrives; let it start first
      if ((flags & CR_FETCH_IN_FLIGHT) != 0) @(posedge ring_clk);
      #0.5;
      assert_core_reset();
      ring_wait(tag, valid, flit);
    end else if ((flags & CR_MID_TRAFFIC) != 0) begin
      // in the enabled cycle after the last step, before its closing edge
      #(0.2 * clk_period);
      assert_core_reset();
    end else begin
      @(core_tick);
      #(0.2 * clk_period);
      assert_core_reset();
    end
    wait_core_cycles(12);

    if ((flags & CR_FETCH_IN_FLIGHT) != 0) begin
      fetch_wait(32'h0000_040A, 64'h0, "fetch cut short by the core reset");
    end
    if ((flags & CR_FETCH) != 0) begin
      repeat (3) @(ring_tick);
      ring_read(ADDR_APPLY, status);
      if (!status[2]) fail($sformatf("APPLY status %08x does not show the core in reset", status));
      fetch(24'd2, 32'h0000_020A, 64'h0);
    end
    wait_core_cycles(20);

    if ((flags & CR_ACCESS_AFTER) != 0) begin
      // adv_en high and a fetch on its way as the reset ends: the core is in
      // its reset state until the reload, so both find it there
      ring_sync();
      ring_push(1'b1, {2'd0, node_id, ADDR_FETCH, 32'h0000_0002}, 32'h0, 32'h0, 1'b0, tag);
      @(ring_tick);
      @(posedge ring_clk);
      #0.2;
      rst_n = 1'b1;
      reset_adv = 1'b1;
      wait_core_cycles(4);
      reset_adv = 1'b0;
      ring_wait(tag, valid, flit);
      fetch_wait_either(32'h0000_020A, 32'h0000_0202, 64'h0, "fetch as the core reset ends");
    end else if ((flags & CR_STATUS_PROBE) != 0) begin
      release_with_status_probe(count);
    end else begin
      release_core_reset();
    end
    wait_landed(count);
  endtask

  task automatic ring_reset(input int flags, input int delay_ps);
    int          tag;
    int          probes [4];
    bit          valid;
    logic [47:0] flit;

    if ((flags & RR_APPLY_IN_FLIGHT) != 0) begin
      ring_sync();
      ring_push(1'b1, {2'd0, node_id, ADDR_APPLY, 32'h0}, 32'h0, 32'h0, 1'b0, tag);
      @(ring_tick);
      @(posedge ring_clk);
      #(delay_ps / 1000.0);
      assert_ring_reset();
    end else begin
      ring_sync();
      assert_ring_reset();
    end
    repeat (6) @(ring_tick);

    if ((flags & RR_PROBE) != 0) begin
      // reads of ID in the last cycle of the reset and the three after it
      ring_sync();
      for (int index = 0; index < 4; index++) begin
        ring_push(1'b1, {2'd1, node_id, ADDR_ID, 32'h0}, BLOCK_ID, 32'hFFFF_FFFF, index < 2, probes[index]);
      end
      @(ring_tick);
      #1;
      release_ring_reset();
      for (int index = 0; index < 4; index++) begin
        ring_wait(probes[index], valid, flit);
        if (valid != (index >= 2)) fail($sformatf("read %0d around the ring reset release: answered %0d", index, valid));
      end
    end else begin
      ring_sync();
      release_ring_reset();
      repeat (3) @(ring_tick);
    end
  endtask

  task automatic both_reset(input int order, input int count);
    @(core_tick);
    #(0.2 * clk_period);
    assert_ring_reset();
    assert_core_reset();
    power_up(order, count);
  endtask

  // script interpreter
  int          loop_move = -1;
  request_t    burst [$];

  task automatic run_script();
    int          index;
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    logic [31:0] value;

    index = 0;
    forever begin
      if (index >= MAX_OPS) fail("script has no end");
      {code, a, b, c} = ops[index];
      index++;
      case (code)
        OP_END: return;
        OP_HEADER: begin
          node_id = b[5:0];
          ring_node_id = b[5:0];
          main_lines = int'(c[63:32]);
          own_lines = int'(c[31:0]);
        end
        OP_STIM: stim_param[a[4:0]] = c[31:0];
        OP_STIM_START: stim_start();
        OP_EXPECT: begin
          table_select = int'(a);
          table_base = int'(b);
        end
        OP_ALT: begin
          alt_out = expected_out;
          alt_on = 1'b1;
          alt_select = int'(a);
          alt_base = int'(b);
        end
        OP_MODE: begin
          test_mode = a[0];
          background_on = !a[1];
        end
        OP_POWER_UP: power_up(int'(a), int'(b));
        OP_CORE_RESET: core_reset(int'(a), int'(b));
        OP_RING_RESET: ring_reset(int'(a), int'(c));
        OP_BOTH_RESET: both_reset(int'(a), int'(b));
        OP_RUN: run_steps(int'(b), int'(a));
        OP_WAIT_RUN: wait_run();
        OP_IDLE: wait_core_cycles(int'(b));
        OP_GAPS: begin
          gap_probability = int'(b[7:0]);
          gap_longest = int'(b[15:8]);
          gap_state = gap_seed_override != 0 ? 32'(gap_seed_override) : c[31:0];
        end
        OP_WRITE: ring_write(a[7:0], b);
        OP_READ: begin
          ring_read(a[7:0], value);
          if ((value & c[31:0]) !== b) begin
            fail($sformatf("register %02x reads %08x, expected %08x under mask %08x", a[7:0], value, b, c[31:0]));
          end
        end
        OP_APPLY: begin
          ring_write(ADDR_APPLY, 32'h0);
          wait_apply(int'(b), int'(b));
        end
        OP_FETCH: fetch(a, b, c);
        OP_HCMD: begin
          ring_write(ADDR_HISTORY_CMD, b);
          history_wait(32'h0);
        end
        OP_FLIT: begin
          request_t request;
          request.valid = a[16];
          request.flit = {a[15:0], b};
          request.expect_data = c[31:0];
          request.mask = c[63:32];
          request.expect_lost = 1'b0;
          request.tag = next_tag;
          result_done[next_tag % 1024] = 1'b0;
          next_tag++;
          burst.push_back(request);
        end
        OP_BURST: begin
          int          last;
          bit          valid;
          logic [47:0] flit;
          ring_sync();
          last = burst[burst.size() - 1].tag;
          while (burst.size() != 0) request_queue.push_back(burst.pop_front());
          ring_wait(last, valid, flit);
        end
        OP_WAIT_APPLY: wait_apply(int'(b), int'(c));
        OP_WAIT_FETCH: fetch_wait(b, c, "fetch after a rejected one");
        OP_WAIT_HCMD: history_wait(b);
        OP_NO_JUMP: begin
          if (loop_move < 0 && last_fetch[23:0] != c[23:0]) loop_move = int'(b);
        end
        OP_LOOP_FIGURE: begin
          if (loop_move < 0) fail("the phase step never moved the NCO phase");
          $display("FIGURE loop_delay %0d", loop_move + 1 - int'(b));
        end
        default: fail($sformatf("unknown script operation %02x at line %0d", code, index));
      endcase
    end
  endtask

  initial begin : main
    string ops_file;
    string own_file;
    for (int index = 0; index < 8; index++) begin
      slot_request[index] = '0;
      slot_lost[index] = 1'b1;
    end
    for (int index = 0; index < 1024; index++) begin
      result_flit[index] = '0;
      result_valid[index] = 1'b0;
      result_done[index] = 1'b0;
    end
    for (int index = 0; index < 32; index++) stim_param[index] = '0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", gap_seed_override));
    ops_file = {"tests/cases/", test_name, ".ops"};
    own_file = {"tests/cases/", test_name, ".vec"};
    for (int index = 0; index < MAX_OPS; index++) ops[index] = '0;
    $readmemh(ops_file, ops);
    if (ops[0][127:120] != OP_HEADER) fail($sformatf("cannot read the run script %s", ops_file));
    main_lines = int'(ops[0][63:32]);
    own_lines = int'(ops[0][31:0]);
    $readmemh("tests/cases/main.vec", main_vectors);
    if (own_lines != 0) $readmemh(own_file, own_vectors);
    $display("run %s: %s, clk period %0.6f ns, ring_clk period %0.3f ns", test_name, ops_file, clk_period, ring_period);

    run_script();

    if (figure_on && figure_started) begin
      $display("FIGURE symbols_per_cycle %0d", 16 * figure_valid / figure_enabled);
      $display("FIGURE workload_steps %0d", figure_steps);
      $display("FIGURE steady_start_ns %0.1f", figure_start_ns);
      $display("FIGURE steady_end_ns %0.1f", figure_end_ns);
    end
    $display("FIGURE cycles %0d", core_cycles);
    $display("run %s: %0d core cycles, last step %0d, every check passed", test_name, core_cycles, step);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
