// Scan shift through every chain of a pnc netlist
module pnc_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD = 10.0;
  localparam int CHAINS = 8;
  localparam int PATTERN = 256;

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
  logic [5:0]   ring_node_id = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  // Both clocks shift at 100 MHz, in phase
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) ring_clk = ~ring_clk;

  int length [CHAINS];
  int invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest = 0;
  bit failed = 1'b0;

  // The bits sent into each chain, by shift cycle
  bit sent [CHAINS][$];

  // Each chain's length and inversion, as traced in the layout
  // (+length3=772 +invert3=0)
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "chain %0d: no length or inversion given", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d: length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // A bit put on scan_in before edge k leaves the chain's last flop after
    // edge k + length - 1, so it is read before edge k + length
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              $display("chain %0d, shift %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits out, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < PATTERN) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("a pattern did not pass through every chain");
    end
    $display("SCAN %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
