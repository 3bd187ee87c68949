// Four-state run of pnc: once a reset has acted, no control output is unknown
module pnc_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 0.888889;
  localparam real RING_PERIOD = 5.0;
  localparam logic [5:0] NODE = 6'd5;
  localparam logic [31:0] BLOCK_ID = 32'h504E4301;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_DELAY = 8'h04;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h06;
  localparam logic [7:0] ADDR_HISTORY = 8'h08;
  localparam logic [7:0] ADDR_APPLY = 8'h20;
  localparam logic [7:0] ADDR_HISTORY_CMD = 8'h21;
  localparam logic [7:0] ADDR_FETCH = 8'h22;
  localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
  localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         adv_en = 1'b0;
  logic [255:0] sym_in = '0;
  logic [255:0] sym_out;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [5:0]   ring_node_id = NODE;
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

  // Clocks start once both resets are asserted, so that no edge finds the
  // registers unknown and the resets' synchronizers not yet cleared
  initial begin
    #2;
    fork
      forever #(CLK_PERIOD / 2.0) clk = ~clk;
      forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    join
  end

  // Symbols and advance enable, random in every core cycle
  logic run_core = 1'b0;

  always @(negedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      sym_in[16*lane +: 16] = 16'($urandom);
    end
    adv_en = run_core && ($urandom_range(3) != 0);
  end

  // Unknowns, counted from the second edge of each clock after the first
  // reset
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_unknown = 0;
  int core_symbols = 0;
  int ring_unknown = 0;
  int responses = 0;
  int id_reads = 0;

  always @(negedge clk) begin
    if (core_checked) begin
      if ($isunknown(sym_out) || $isunknown(scan_out)) begin
        if (core_unknown == 0) begin
          $display("%0.3f ns: unknown output, sym_out %h scan_out %b", $realtime, sym_out, scan_out);
        end
        core_unknown++;
      end else if (sym_out != '0) begin
        core_symbols++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
        if (ring_unknown == 0) begin
          $display("%0.3f ns: unknown ring output, valid %b data %h", $realtime, ring_out_valid, ring_out_data);
        end
        ring_unknown++;
      end else if (ring_out_valid && ring_out_data[47:46] == OP_RESPONSE && ring_out_data[45:40] == NODE) begin
        responses++;
        if (ring_out_data[39:32] == ADDR_ID) begin
          id_reads++;
          if (ring_out_data[31:0] != BLOCK_ID) begin
            $error("ID read %h, not %h", ring_out_data[31:0], BLOCK_ID);
          end
        end
      end
    end
  end

  // One flit, then an idle slot with random data
  task automatic flit(input logic [1:0] op, input logic [5:0] node, input logic [7:0] address,
                      input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {op, node, address, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {16'($urandom), 32'($urandom)};
  endtask

  task automatic traffic();
    flit(OP_READ, NODE, ADDR_ID, 32'h0);
    flit(OP_WRITE, NODE, ADDR_DELAY, 32'd20);
    flit(OP_WRITE, NODE, ADDR_LOOP_GAIN, 32'h00100904);
    flit(OP_WRITE, NODE, ADDR_HISTORY, 32'h00010400);
    flit(OP_WRITE, NODE, ADDR_APPLY, 32'h0);
    flit(OP_READ, NODE, ADDR_APPLY, 32'h0);
    flit(OP_WRITE, NODE, ADDR_FETCH, 32'h2);
    repeat (8) @(negedge ring_clk);
    flit(OP_READ, NODE, ADDR_FETCH, 32'h0);
    flit(OP_READ, NODE, ADDR_FETCH_DATA_LO, 32'h0);
    flit(OP_READ, NODE, ADDR_FETCH_DATA_HI, 32'h0);
    flit(OP_WRITE, NODE, ADDR_HISTORY_CMD, 32'h1);
    flit(OP_READ, NODE + 6'd1, ADDR_ID, 32'h0);
    flit(OP_RESPONSE, NODE + 6'd2, ADDR_DELAY, 32'h1234);
    flit(OP_RESERVED, NODE, ADDR_ID, 32'h0);
    repeat (20) @(negedge ring_clk);
    flit(OP_WRITE, NODE, ADDR_FETCH, 32'h0000_0500);
    repeat (8) @(negedge ring_clk);
    flit(OP_READ, NODE, ADDR_FETCH_DATA_LO, 32'h0);
    flit(OP_READ, NODE, ADDR_FETCH_DATA_HI, 32'h0);
    flit(OP_READ, NODE, ADDR_ID, 32'h0);
  endtask

  initial begin
    // Both resets from power-up, with every register unknown
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_checked = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    run_core = 1'b1;

    // Traffic while the symbols run
    repeat (20) @(negedge ring_clk);
    traffic();
    repeat (200) @(negedge clk);

    // Core reset alone, in mid-traffic
    @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge ring_clk);
    traffic();

    // Ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);
    traffic();
    repeat (200) @(negedge clk);

    $display("core cycles with an unknown output: %0d", core_unknown);
    $display("core cycles with symbols out: %0d", core_symbols);
    $display("ring cycles with an unknown output: %0d", ring_unknown);
    $display("responses: %0d, ID reads: %0d", responses, id_reads);
    if (core_unknown != 0 || ring_unknown != 0) begin
      $error("unknown outputs after reset");
    end
    if (id_reads != 6) begin
      $error("%0d ID reads answered, not 6", id_reads);
    end
    if (core_symbols == 0) begin
      $error("no symbol left the block");
    end
    $display("XCHECK %s", (core_unknown == 0 && ring_unknown == 0 && id_reads == 6 && core_symbols != 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
