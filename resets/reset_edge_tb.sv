// Asynchronous reset assertion against the edges of clk and ring_clk
module pnc_reset_edge_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD = 5.0;
  localparam real EDGE_WINDOW = 0.05;
  localparam logic [5:0] NODE = 6'd9;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  localparam logic [7:0] ADDR_DELAY = 8'h04;
  localparam logic [7:0] ADDR_LOCK = 8'h07;
  localparam logic [7:0] ADDR_APPLY = 8'h20;
  localparam logic [7:0] ADDR_HISTORY_CMD = 8'h21;
  localparam logic [7:0] ADDR_FETCH = 8'h22;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;

  localparam int SCENARIOS = 7;
  localparam int SCENARIO_A = 0;
  localparam int SCENARIO_B = 1;
  localparam int SCENARIO_C = 2;
  localparam int SCENARIO_D = 3;
  localparam int SCENARIO_E = 4;
  localparam int SCENARIO_F = 5;
  localparam int SCENARIO_G = 6;

  localparam int HISTORY_PINS = 0;
  localparam int RING_SELECTS = 1;
  localparam int COMMAND_PAIR = 2;

  // Ports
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
    .ring_node_id   (NODE),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Clocks
  real     clk_period = 0.0;
  realtime clk_grid = 0.3;
  realtime clk_rise_at = 0.0;
  realtime clk_fall_at = 0.0;
  realtime clk_next_rise = 0.0;
  realtime ring_rise_at = 0.0;
  bit      clk_hold = 1'b0;
  bit      clk_held = 1'b0;

  // Rising edges fall at clk_grid + k * clk_period. A hold stops clk low at
  // its next falling edge. When the hold ends, clk starts again on the grid
  // then in force, no sooner than half a period later.
  initial begin : core_clock
    longint edges;
    if (!$value$plusargs("period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $display("RESET EDGE FAIL: no clk period, give +period_ns=");
      $fatal(1);
    end
    edges = 0;
    #(clk_grid);
    forever begin
      clk_rise_at = $realtime;
      clk_next_rise = clk_grid + (edges + 1) * clk_period;
      clk = 1'b1;
      #(clk_grid + (edges + 0.5) * clk_period - $realtime);
      clk_fall_at = $realtime;
      clk = 1'b0;
      edges++;
      if (clk_hold) begin
        clk_held = 1'b1;
        wait (!clk_hold);
        clk_held = 1'b0;
        edges = longint'($ceil(($realtime + 0.5 * clk_period - clk_grid) / clk_period));
      end
      #(clk_grid + edges * clk_period - $realtime);
    end
  end

  initial begin : ring_clock
    longint edges;
    edges = 0;
    #1.37;
    forever begin
      ring_rise_at = $realtime;
      ring_clk = 1'b1;
      #(1.37 + (edges + 0.5) * RING_PERIOD - $realtime);
      ring_clk = 1'b0;
      edges++;
      #(1.37 + edges * RING_PERIOD - $realtime);
    end
  end

  // Symbols
  always @(negedge clk) begin
    for (int word = 0; word < 8; word++) begin
      sym_in[32 * word +: 32] = $urandom;
    end
  end

  // Bookkeeping
  string scenario_title [SCENARIOS] = '{
    "A, core reset while recording",
    "B, core reset with ring traffic",
    "C, ring reset during a history command",
    "D, core reset seen as an apply is acknowledged",
    "E, short core reset",
    "F, ring reset at a status fetch",
    "G, uneven core reset while recording"
  };
  string group_title [3] = '{"history pins", "ring selects", "command pair"};

  bit    watching = 1'b0;
  int    scenario = SCENARIO_A;
  string case_name = "bring-up";
  int    changes [SCENARIOS][3];
  int    cases_run [SCENARIOS];
  int    cases_missed [SCENARIOS];
  int    checks_failed [SCENARIOS];
  int    edge_changes [3];
  int    probe_moves [string];
  int    falling_edge_changes = 0;
  int    ring_reset_changes = 0;
  realtime ring_reset_at = -1.0;
  int    lines_left = 40;

  function automatic void report(input string message);
    if (lines_left > 0) $display("RESET EDGE FAIL: %s", message);
    if (lines_left == 1) $display("RESET EDGE FAIL: further failures are only counted");
    lines_left--;
  endfunction

  // The ring reset clears every register that these select
  function automatic bit cleared_by_ring_reset(input string probe);
    return probe inside {"u_ring.fetch_free", "u_ring.fetch_accept", "fetch branch", "fetch write status",
                         "APPLY count enable"};
  endfunction

  // A change is legal only within the window after an edge. The history pins
  // may also follow the falling clk edge, since a release may take the reset
  // for them in a falling-edge register.
  function automatic void edge_check(input string probe, input int group);
    realtime since;
    real     window;
    if (!watching) return;
    probe_moves[probe]++;

    // Where the ring side's selects take ring_rst itself (release 1.5.1), a
    // ring reset moves them as it is asserted. That is harmless where the
    // ring reset also clears every register that they select, and such a
    // change is counted apart.
    if (group == RING_SELECTS && $realtime == ring_reset_at && cleared_by_ring_reset(probe)) begin
      ring_reset_changes++;
      return;
    end

    if (group == RING_SELECTS) begin
      since = $realtime - ring_rise_at;
      window = EDGE_WINDOW * RING_PERIOD;
    end else begin
      since = $realtime - clk_rise_at;
      window = EDGE_WINDOW * clk_period;
      if (group == HISTORY_PINS && since > window && $realtime - clk_fall_at <= window) begin
        falling_edge_changes++;
        since = 0.0;
      end
    end
    if (since <= window) begin
      edge_changes[group]++;
      return;
    end
    changes[scenario][group]++;
    report($sformatf("%s, %s: %s changed to %0b %.3f ns after the %s edge",
                     scenario_title[scenario], case_name, probe, probe_value(probe), since,
                     group == RING_SELECTS ? "ring_clk" : "clk"));
  endfunction

  // Probe map: these selects are no nets of their own, so each design's form is rebuilt here
  logic       fetch_branch;
  logic       fetch_write_status;
  logic       apply_count_enable;
  logic [1:0] command_pair_next;

  logic       ring_side_closed;

`ifdef LINK_SELECTS_COMBINATIONAL
  assign ring_side_closed = dut.u_ring.link_reset;
  assign command_pair_next = {2{!dut.u_ctrl.link_down && dut.u_ctrl.command_pending}} & dut.u_ctrl.xfer_command;
`elsif LINK_SELECTS_ON_LINK_RESET
  assign ring_side_closed = dut.u_ring.link_reset;
  assign command_pair_next = {2{dut.u_ctrl.link_up && dut.u_ctrl.command_pending}} & dut.u_ctrl.xfer_command;
`else
  assign ring_side_closed = dut.u_ring.link_reset_ring;
  assign command_pair_next = {2{dut.u_ctrl.link_up && dut.u_ctrl.command_pending}} & dut.u_ctrl.xfer_command;
`endif

  assign fetch_branch = dut.u_ring.fetch_busy && ring_side_closed;
  assign fetch_write_status = dut.u_ring.fetch_accept && ring_side_closed;
  assign apply_count_enable = dut.u_ring.apply_done && !ring_side_closed;

  string probe_names [11] = '{
    "u_history.u_sram.enable",
    "u_history.u_sram.write_enable",
    "u_ring.apply_start",
    "u_ring.command_start",
    "u_ring.fetch_free",
    "u_ring.fetch_accept",
    "u_ring.fetch_start",
    "fetch branch",
    "fetch write status",
    "APPLY count enable",
    "command pair"
  };

  function automatic logic [1:0] probe_value(input string probe);
    case (probe)
      "u_history.u_sram.enable": return dut.u_history.u_sram.enable;
      "u_history.u_sram.write_enable": return dut.u_history.u_sram.write_enable;
      "u_ring.apply_start": return dut.u_ring.apply_start;
      "u_ring.command_start": return dut.u_ring.command_start;
      "u_ring.fetch_free": return dut.u_ring.fetch_free;
      "u_ring.fetch_accept": return dut.u_ring.fetch_accept;
      "u_ring.fetch_start": return dut.u_ring.fetch_start;
      "fetch branch": return fetch_branch;
      "fetch write status": return fetch_write_status;
      "APPLY count enable": return apply_count_enable;
      "command pair": return command_pair_next;
      default: return 'x;
    endcase
  endfunction

  // Watched signals
  always @(dut.u_history.u_sram.enable) edge_check("u_history.u_sram.enable", HISTORY_PINS);
  always @(dut.u_history.u_sram.write_enable) edge_check("u_history.u_sram.write_enable", HISTORY_PINS);
  always @(dut.u_ring.apply_start) edge_check("u_ring.apply_start", RING_SELECTS);
  always @(dut.u_ring.command_start) edge_check("u_ring.command_start", RING_SELECTS);
  always @(dut.u_ring.fetch_free) edge_check("u_ring.fetch_free", RING_SELECTS);
  always @(dut.u_ring.fetch_accept) edge_check("u_ring.fetch_accept", RING_SELECTS);
  always @(dut.u_ring.fetch_start) edge_check("u_ring.fetch_start", RING_SELECTS);
  always @(fetch_branch) edge_check("fetch branch", RING_SELECTS);
  always @(fetch_write_status) edge_check("fetch write status", RING_SELECTS);
  always @(apply_count_enable) edge_check("APPLY count enable", RING_SELECTS);
  always @(command_pair_next) edge_check("command pair", COMMAND_PAIR);

  // Work done at the core end, counted at the edge that acts on it
  int command_takes = 0;
  int fetch_takes = 0;
  int status_copies = 0;
  int fetch_ack_changes = 0;
  int lost_falls = 0;

  always @(posedge clk) begin
    if (dut.u_ctrl.command_take === 1'b1) command_takes++;
    if (dut.u_ctrl.fetch_start === 1'b1) begin
      fetch_takes++;
      if (dut.u_ctrl.fetch_kind === 3'd1) status_copies++;
    end
  end

  always @(dut.u_ctrl.fetch_ack) fetch_ack_changes++;
  always @(negedge dut.u_history.lost) lost_falls++;

  // Run end
  task automatic finish_run(input string abort_reason);
    bit failed;
    failed = abort_reason != "";
    if (failed) $display("RESET EDGE FAIL: %s, %s: %s", scenario_title[scenario], case_name, abort_reason);
    for (int s = 0; s < SCENARIOS; s++) begin
      int total;
      total = changes[s][HISTORY_PINS] + changes[s][RING_SELECTS] + changes[s][COMMAND_PAIR];
      $display("reset-edge %s: %0d cases, %0d missed their condition, %0d failed checks; changes between edges: %s %0d, %s %0d, %s %0d",
               scenario_title[s], cases_run[s], cases_missed[s], checks_failed[s],
               group_title[HISTORY_PINS], changes[s][HISTORY_PINS], group_title[RING_SELECTS], changes[s][RING_SELECTS],
               group_title[COMMAND_PAIR], changes[s][COMMAND_PAIR]);
      if (cases_run[s] == 0 || cases_missed[s] != 0 || checks_failed[s] != 0 || total != 0) begin
        $display("RESET EDGE FAIL: scenario %s", scenario_title[s]);
        failed = 1'b1;
      end
    end
    $display("reset-edge: changes at edges: %s %0d (%0d of them at the falling clk edge), %s %0d, %s %0d; ring selects as a ring reset is asserted: %0d",
             group_title[HISTORY_PINS], edge_changes[HISTORY_PINS], falling_edge_changes,
             group_title[RING_SELECTS], edge_changes[RING_SELECTS], group_title[COMMAND_PAIR], edge_changes[COMMAND_PAIR],
             ring_reset_changes);

    // Probes that never moved
    foreach (probe_names[p]) begin
      if (!probe_moves.exists(probe_names[p])) begin
        $display("RESET EDGE FAIL: %s never changed during the run", probe_names[p]);
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("RESET EDGE FAIL");
      $fatal(1, "reset-edge run failed");
    end
    $display("RESET EDGE PASS");
    $finish;
  endtask

  initial begin : watchdog
    #100000;
    finish_run("watchdog: the run did not end within 100 us");
  end

  // Ring driver
  // One queued flit per ring cycle
  logic [47:0] flit_queue [$];

  always @(negedge ring_clk) begin
    if (flit_queue.size() != 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = flit_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
  end

  task automatic ring_push(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data);
    flit_queue.push_back({operation, NODE, address, data});
  endtask

  // Returns 1 ps after the ring_clk edge at which the node's input register
  // takes the write, so that its decode can be read.
  task automatic wait_decode(input logic [7:0] address);
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(posedge ring_clk);
      #0.001;
      if (dut.u_ring.write && dut.u_ring.address == address) return;
    end
    finish_run($sformatf("the write to %02x never reached the node's decode", address));
  endtask

  // A write leaves the node as a response too, so a read is sent on an idle
  // ring and its response is taken in exactly its own slot.
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    while (flit_queue.size() != 0) @(posedge ring_clk);
    @(posedge ring_clk);
    #0.001;
    ring_push(OP_READ, address, '0);
    repeat (2) @(posedge ring_clk);
    #0.001;
    if (ring_out_valid !== 1'b1 || ring_out_data[47:32] !== {OP_RESPONSE, NODE, address}) begin
      finish_run($sformatf("no response to a read of %02x", address));
    end
    value = ring_out_data[31:0];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    ring_push(OP_WRITE, address, data);
    wait_decode(address);
  endtask

  // Channel waits
  task automatic wait_landed();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDR_APPLY, status);
      if (status[3:0] == 4'd0) return;
    end
    finish_run($sformatf("APPLY status stays %08x, the automatic apply never lands", status));
  endtask

  task automatic wait_idle(input logic [7:0] address);
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      ring_read(address, status);
      if (!status[0]) return;
    end
    finish_run($sformatf("register %02x stays busy", address));
  endtask

  task automatic wait_recording();
    for (int cycle = 0; cycle < 400; cycle++) begin
      @(posedge clk);
      #(0.1 * clk_period);
      if (dut.u_history.write_enable === 1'b1) return;
    end
    finish_run("the history recorder never writes");
  endtask

  // Resets
  task automatic release_core_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge clk);
    #(0.2 * clk_period);
    rst_n = 1'b1;
    wait_landed();
  endtask

  task automatic assert_ring_reset();
    ring_reset_at = $realtime;
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
  endtask

  task automatic start_case(input int which, input string name);
    scenario = which;
    case_name = name;
    cases_run[which]++;
  endtask

  task automatic missed(input string condition);
    cases_missed[scenario]++;
    report($sformatf("%s, %s: not reached, %s", scenario_title[scenario], case_name, condition));
  endtask

  function automatic void check(input bit passed, input string what);
    if (passed) return;
    checks_failed[scenario]++;
    report($sformatf("%s, %s: %s", scenario_title[scenario], case_name, what));
  endfunction

  // A: core reset while recording
  task automatic core_reset_recording(input real phase);
    start_case(SCENARIO_A, $sformatf("rst_n at %.1f of the clk period", phase));
    wait_recording();
    @(posedge clk);
    #(phase * clk_period);
    if (dut.u_history.u_sram.enable !== 1'b1 || dut.u_history.u_sram.write_enable !== 1'b1) begin
      missed("the recorder was not writing as the reset fell");
    end
    rst_n = 1'b0;
    release_core_reset();
  endtask

  // B: core reset with ring traffic
  localparam int FETCH_IN_FLIGHT = 0;
  localparam int FETCH_WRITE = 1;
  localparam int APPLY_WRITE = 2;
  localparam int APPLY_ACKNOWLEDGE = 3;
  localparam int COMMAND_WRITE = 4;

  task automatic core_reset_ring_traffic(input int traffic, input real phase);
    string traffic_title [5] = '{
      "FETCH in flight with a second FETCH decoded",
      "FETCH write decoded",
      "APPLY write decoded",
      "apply acknowledge arriving",
      "HISTORY_CMD write decoded"
    };
    bit          reached;
    logic [31:0] status;
    start_case(SCENARIO_B, $sformatf("%s, rst_n at %.1f of the ring period", traffic_title[traffic], phase));

    case (traffic)
      FETCH_IN_FLIGHT: begin
        ring_write(ADDR_FETCH, 32'h1);
        ring_push(OP_WRITE, ADDR_FETCH, 32'h1);
        wait_decode(ADDR_FETCH);
      end
      FETCH_WRITE: begin
        ring_write(ADDR_FETCH, 32'h1);
      end
      APPLY_WRITE: begin
        ring_write(ADDR_APPLY, 32'h0);
      end
      APPLY_ACKNOWLEDGE: begin
        ring_write(ADDR_APPLY, 32'h0);
        for (int cycle = 0; cycle < 20 && !dut.u_ring.apply_done; cycle++) begin
          @(posedge ring_clk);
          #0.001;
        end
      end
      COMMAND_WRITE: begin
        ring_write(ADDR_HISTORY_CMD, 32'h0);
      end
      default: begin
      end
    endcase
    #(phase * RING_PERIOD - 0.001);

    case (traffic)
      FETCH_IN_FLIGHT: reached = dut.u_ring.fetch_busy && !dut.u_ring.fetch_done && dut.u_ring.fetch_write;
      FETCH_WRITE: reached = dut.u_ring.fetch_write && !dut.u_ring.fetch_busy;
      APPLY_WRITE: reached = dut.u_ring.apply_write && !dut.u_ring.apply_busy;
      APPLY_ACKNOWLEDGE: reached = dut.u_ring.apply_done;
      COMMAND_WRITE: reached = dut.u_ring.command_write && !dut.u_ring.command_busy;
      default: reached = 1'b0;
    endcase
    if (!reached || dut.u_ring.link_reset !== 1'b0) missed("the traffic was not where the case needs it");
    rst_n = 1'b0;

    // Fetch during the core reset
    repeat (3) @(posedge ring_clk);
    ring_write(ADDR_FETCH, 32'h1);
    ring_read(ADDR_FETCH, status);
    if (status[3:0] != 4'b1010) missed($sformatf("FETCH written in the core reset reads %08x", status));

    release_core_reset();
    wait_idle(ADDR_FETCH);
    wait_idle(ADDR_HISTORY_CMD);
  endtask

  // C: ring reset as the core takes a command
  task automatic ring_reset_command(input real phase);
    bit reached;
    start_case(SCENARIO_C, $sformatf("ring_rst_n at %.1f of the clk period", phase));
    ring_write(ADDR_HISTORY_CMD, 32'h3);
    reached = 1'b0;
    for (int cycle = 0; cycle < 40 && !reached; cycle++) begin
      @(posedge clk);
      #(phase * clk_period);
      reached = dut.u_ctrl.command_pending === 1'b1;
    end
    if (!reached || dut.u_ctrl.xfer_command !== 2'd3 || dut.u_ctrl.link_down !== 1'b0) begin
      missed("the core was not taking the command as the reset fell");
    end
    assert_ring_reset();

    release_ring_reset();
    wait_idle(ADDR_HISTORY_CMD);
  endtask

  // D: the acknowledge of an apply reaches the ring side at the edge at
  // which it first takes the core reset; the channel is closed there, so
  // the APPLY count must not take it
  task automatic core_reset_at_acknowledge(input real phase);
    bit         reached;
    logic [7:0] count;
    start_case(SCENARIO_D, $sformatf("rst_n at %.1f of the ring period", phase));
    ring_write(ADDR_APPLY, 32'h0);
    reached = 1'b0;
    for (int cycle = 0; cycle < 40 && !reached; cycle++) begin
      @(posedge ring_clk);
      #0.001;
      reached = dut.u_ring.apply_busy && dut.u_ring.u_sync_apply_ack.stage[0] !== dut.u_ring.apply_ack_sync;
    end
    count = dut.u_ring.apply_count;
    #(phase * RING_PERIOD - 0.001);
    rst_n = 1'b0;
    @(posedge ring_clk);
    #0.001;
    if (!reached || !(dut.u_ring.apply_done && ring_side_closed)) begin
      missed("the acknowledge did not arrive as the ring side took the reset");
    end
    repeat (3) @(posedge ring_clk);
    #0.001;
    check(dut.u_ring.apply_count === count,
          $sformatf("the APPLY count took the acknowledge, %0d to %0d", count, dut.u_ring.apply_count));
    release_core_reset();
  endtask

  // Clock placement
  task automatic stop_clk();
    clk_hold = 1'b1;
    wait (clk_held);
  endtask

  task automatic start_clk(input realtime grid);
    clk_grid = grid;
    clk_hold = 1'b0;
  endtask

  function automatic bit at_ring_edge(input realtime expected);
    return ring_rise_at > expected - 0.002 && ring_rise_at < expected + 0.002;
  endfunction

  // Both resets, ring first, as at power-up
  task automatic power_up();
    rst_n = 1'b0;
    assert_ring_reset();
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    release_core_reset();
  endtask

  task automatic apply_delay(input logic [31:0] delay);
    ring_write(ADDR_DELAY, delay);
    ring_write(ADDR_APPLY, 32'h0);
    wait_idle(ADDR_APPLY);
  endtask

  // E: a core reset that ends before the ring side has taken it at an
  // edge. Three transfers leave the apply request toggle at 1, and one
  // command and one fetch leave theirs at 1, so a core end that opens
  // before the ring side clears them takes each a second time.
  task automatic short_core_reset(input real fall_after, input real length);
    logic [31:0] status;
    logic [31:0] delay;
    realtime     ring_edge;
    start_case(SCENARIO_E, $sformatf("rst_n low %.1f ns from %.1f ns after a ring_clk edge", length, fall_after));

    power_up();
    ring_read(ADDR_APPLY, status);
    if (status[15:8] !== 8'd1) missed($sformatf("APPLY reads %08x after power-up", status));
    apply_delay(32'd40);
    apply_delay(32'd60);
    ring_read(ADDR_APPLY, status);
    if (status[15:8] !== 8'd3 || dut.u_ring.apply_request !== 1'b1) begin
      missed($sformatf("APPLY reads %08x after two applies, request toggle %b", status, dut.u_ring.apply_request));
    end

    // One command and one fetch before the reset
    command_takes = 0;
    fetch_takes = 0;
    ring_write(ADDR_HISTORY_CMD, 32'h2);
    wait_idle(ADDR_HISTORY_CMD);
    ring_write(ADDR_FETCH, 32'h2);
    wait_idle(ADDR_FETCH);
    if (command_takes != 1 || fetch_takes != 1 || dut.u_ring.command_request !== 1'b1
        || dut.u_ring.fetch_request !== 1'b1) begin
      missed($sformatf("the command was taken %0d times and the fetch %0d times before the reset",
                       command_takes, fetch_takes));
    end

    // DELAY 80 waits in the shadow (release 1.6.1 stores 63)
    ring_write(ADDR_DELAY, 32'd80);
    ring_read(ADDR_DELAY, delay);
    if (delay !== ($bits(dut.u_ctrl.cfg_delay) == 6 ? 32'd63 : 32'd80)) missed($sformatf("DELAY reads %0d", delay));

    // clk edges at R0 + 0.25 ns + k * period
    stop_clk();
    @(posedge ring_clk);
    ring_edge = ring_rise_at + RING_PERIOD;
    start_clk(ring_edge + 0.25);
    @(posedge ring_clk);
    if (!at_ring_edge(ring_edge) || ring_side_closed !== 1'b0) missed("R0 was not a ring_clk edge with the link up");

    #(fall_after);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    wait_landed();
    repeat (10) @(posedge ring_clk);

    ring_read(ADDR_APPLY, status);
    check(status[15:8] == 8'd4, $sformatf("APPLY counts %0d transfers after the reset, not 4", status[15:8]));
    check(dut.u_ctrl.cfg_delay == delay, $sformatf("DELAY %0d is in force, not %0d", dut.u_ctrl.cfg_delay, delay));
    check(command_takes == 1, $sformatf("the core took the history command %0d times", command_takes));
    check(fetch_takes == 1, $sformatf("the core served the fetch %0d times", fetch_takes));
  endtask

  // With LOCK length 1 and a threshold that the random symbols keep
  // crossing, the loop soon loses lock at a step. adv_en is then held low,
  // which keeps any later loss from setting the flag again.
  localparam logic [31:0] LOCK_FRAGILE = 32'h0001_0040;

  task automatic lose_lock();
    ring_write(ADDR_LOCK, LOCK_FRAGILE);
    ring_write(ADDR_APPLY, 32'h0);
    wait_idle(ADDR_APPLY);
    @(negedge clk);
    adv_en = 1'b1;
    for (int cycle = 0; cycle < 4000 && dut.u_history.lost !== 1'b1; cycle++) @(posedge clk);
    @(negedge clk);
    adv_en = 1'b0;
    repeat (2) @(posedge clk);
    if (dut.u_history.lost !== 1'b1) missed("the loop did not lose lock");
  endtask

  // F: a ring reset just after the node takes a status fetch (kind 1).
  // The core must not copy the word, since the ring side would drop it
  // and with it a lost flag that the copy clears.
  task automatic ring_reset_at_fetch(input real clk_after);
    logic [31:0] status;
    logic [31:0] word;
    realtime     ring_edge;
    start_case(SCENARIO_F, $sformatf("clk edges %.2f ns after the ring_clk edge", clk_after));

    lose_lock();

    // An even number of fetches since the link last opened, so that both
    // toggles rest at 0
    if (dut.u_ring.fetch_request !== 1'b0) begin
      ring_write(ADDR_FETCH, 32'h2);
      wait_idle(ADDR_FETCH);
    end

    // The write is decoded one ring_clk edge before R0, and the node takes
    // it at R0
    stop_clk();
    @(posedge ring_clk);
    ring_edge = ring_rise_at + 2 * RING_PERIOD;
    ring_push(OP_WRITE, ADDR_FETCH, 32'h1);
    start_clk(ring_edge + clk_after);
    wait_decode(ADDR_FETCH);
    @(posedge ring_clk);
    #0.001;
    if (!at_ring_edge(ring_edge) || dut.u_ring.fetch_busy !== 1'b1 || dut.u_ring.fetch_request !== 1'b1
        || dut.u_ctrl.fetch_ack !== 1'b0 || dut.u_history.lost !== 1'b1 || dut.u_ring.link_reset !== 1'b0) begin
      missed("the node had not taken the status fetch at R0 with lost set");
    end
    status_copies = 0;
    fetch_ack_changes = 0;
    lost_falls = 0;

    #(0.3 - 0.001);
    assert_ring_reset();
    #20.0;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);

    check(status_copies == 0, $sformatf("the core copied the status word %0d times", status_copies));
    check(fetch_ack_changes == 0, $sformatf("the fetch acknowledge changed %0d times", fetch_ack_changes));
    check(dut.u_history.lost === 1'b1 && lost_falls == 0, "lost was cleared");

    // First status word after the release
    ring_write(ADDR_FETCH, 32'h1);
    wait_idle(ADDR_FETCH);
    ring_read(ADDR_FETCH, status);
    ring_read(ADDR_FETCH_DATA_LO, word);
    check(status[3:0] == 4'b0010, $sformatf("the first status fetch after the ring reset ends with FETCH %08x", status));
    check(word[4] === 1'b1, $sformatf("the first status word after the ring reset reads lost %b", word[4]));
  endtask

  // G: rst_n falls 30 ps before a clk edge E while the recorder writes near
  // the end of the memory. With spread, adv_q and the loop start counter
  // (acc_run) take the reset 60 ps after the recorder's address register:
  // a force over E keeps their values from before E, and at the edge after
  // E they take the reset as usual.
  logic [63:0] memory_before [256];
  logic        held_adv_q;
  logic [5:0]  held_loop_start;

  task automatic uneven_core_reset(input bit spread);
    int          depth;
    int          address;
    int          differing;
    logic [63:0] record;
    realtime     edge_at;
    bit          reached;
    start_case(SCENARIO_G, spread ? "adv_q and the loop start counter 60 ps late" : "no spread");
    depth = $size(dut.u_history.u_sram.u_macro.memory);

    // Arm to restart at address 0, then one wrap, so that word 0 holds a
    // record of the second pass
    ring_write(ADDR_HISTORY_CMD, 32'h2);
    wait_idle(ADDR_HISTORY_CMD);
    @(negedge clk);
    adv_en = 1'b1;
    reached = 1'b0;
    for (int cycle = 0; cycle < 4 * depth && !reached; cycle++) begin
      @(posedge clk);
      #0.001;
      reached = dut.u_history.write_enable === 1'b1 && dut.u_history.record_count >= depth
                && dut.u_history.write_address == depth - 2;
    end
    if (!reached || dut.u_ctrl.cfg_decimation !== 8'd0) missed("the recorder never wrote word depth - 2 at decimation 0");

    for (int word = 0; word < depth; word++) memory_before[word] = dut.u_history.u_sram.u_macro.memory[word];
    if ($isunknown(memory_before[0]) || (memory_before[0][63:48] == 16'd0 && memory_before[0][31:16] == 16'd0)) begin
      missed($sformatf("word 0 holds %016x, which a reset record could match", memory_before[0]));
    end

    // Reset 30 ps before E
    edge_at = clk_next_rise;
    #(edge_at - 0.030 - $realtime);
    record = dut.u_history.u_sram.write_data;
    address = dut.u_history.write_address;
    if (dut.u_history.write_enable !== 1'b1) missed("the recorder was not writing as the reset fell");
    rst_n = 1'b0;

    if (spread) begin
      #0.020;
      held_adv_q = dut.u_ctrl.adv_q;
      held_loop_start = dut.u_pll.step_count;
      force dut.u_ctrl.adv_q = held_adv_q;
      force dut.u_pll.step_count = held_loop_start;
    end
    #(edge_at + 0.020 - $realtime);
    if (spread) begin
      release dut.u_ctrl.adv_q;
      release dut.u_pll.step_count;
    end

    // hp took the reset at E, adv_q and acc_run at E with no spread and
    // at the edge after with it
    if (dut.u_history.write_address !== '0 || dut.u_ctrl.adv_q !== spread || dut.u_history.acc_run !== spread) begin
      missed($sformatf("after E hp %0d, adv_q %b, acc_run %b", dut.u_history.write_address, dut.u_ctrl.adv_q,
                       dut.u_history.acc_run));
    end
    @(posedge clk);
    #0.001;
    if (dut.u_ctrl.adv_q !== 1'b0 || dut.u_history.acc_run !== 1'b0) missed("adv_q or acc_run kept on after E + 1");
    repeat (2) @(posedge clk);
    #0.001;

    // Only the word at hp from before E may change, to the record of E's step
    differing = 0;
    for (int word = 0; word < depth; word++) begin
      logic [63:0] expected;
      expected = word == address ? record : memory_before[word];
      if (dut.u_history.u_sram.u_macro.memory[word] !== expected) begin
        differing++;
        if (differing <= 3) begin
          report($sformatf("%s, %s: history word %0d reads %016x, not %016x (hp before E %0d)", scenario_title[scenario],
                           case_name, word, dut.u_history.u_sram.u_macro.memory[word], expected, address));
        end
      end
    end
    check(differing == 0, $sformatf("%0d history words changed other than as the record of E's step", differing));

    release_core_reset();
  endtask

  // Sequence
  initial begin : scenarios
    static real clk_phases [4] = '{0.1, 0.3, 0.6, 0.9};
    static real ring_phases [2] = '{0.3, 0.7};
    static real command_phases [2] = '{0.3, 0.7};
    static real short_falls [3] = '{0.3, 0.5, 1.0};
    static real short_lengths [3] = '{1.0, 1.5, 2.5};
    static real fetch_clk_offsets [2] = '{0.25, 0.65};

    // Bring-up, ring first
    repeat (10) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    release_core_reset();
    @(negedge clk);
    adv_en = 1'b1;
    wait_recording();
    watching = 1'b1;

    foreach (clk_phases[p]) core_reset_recording(clk_phases[p]);

    // The recorder stays idle here, so that only the ring's selects can fail B.
    @(negedge clk);
    adv_en = 1'b0;
    for (int traffic = FETCH_IN_FLIGHT; traffic <= COMMAND_WRITE; traffic++) begin
      foreach (ring_phases[p]) core_reset_ring_traffic(traffic, ring_phases[p]);
    end

    @(negedge clk);
    adv_en = 1'b1;
    foreach (command_phases[p]) ring_reset_command(command_phases[p]);

    @(negedge clk);
    adv_en = 1'b0;
    foreach (ring_phases[p]) core_reset_at_acknowledge(ring_phases[p]);

    foreach (short_falls[f]) begin
      foreach (short_lengths[l]) short_core_reset(short_falls[f], short_lengths[l]);
    end

    foreach (fetch_clk_offsets[c]) ring_reset_at_fetch(fetch_clk_offsets[c]);

    uneven_core_reset(1'b1);
    uneven_core_reset(1'b0);

    finish_run("");
  end

endmodule
