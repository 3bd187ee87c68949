// Symbol delay line of one slice
//
// The macro writes the four lanes of the port register at address wp at every
// step and reads wp - delay, so the read register R holds a word delay + 1
// steps after its write. The macro reads in every cycle, and in a gap the read
// address stays at the one of the last enabled cycle, so the word that R
// takes at the next step is read again rather than held. The written-word
// count wc marks a word as invalid when it is read before it was written
// since the reset, and the valid bit travels with the word into R.
module pnc_delay_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        adv_q,
  input  logic [6:0]  delay,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        read_valid
);

  logic        step_clk;
  logic        read_clk;
  logic [6:0]  wp;
  logic [6:0]  wc;
  logic        started;
  logic [6:0]  next_read_addr;
  logic [6:0]  held_read_addr;
  logic [6:0]  read_addr;
  logic        word_valid;
  logic [63:0] macro_data;

  // Pointer, count and address
  pnc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  assign next_read_addr = wp - delay;

  always_ff @(posedge step_clk) begin
    if (rst) begin
      wp <= '0;
      wc <= '0;
      started <= 1'b0;
      held_read_addr <= '0;
      word_valid <= 1'b0;
    end else begin
      wp <= wp + 7'd1;
      started <= 1'b1;
      if (started && wc != 7'd127) begin
        wc <= wc + 7'd1;
      end
      held_read_addr <= next_read_addr;
      word_valid <= (delay <= wc);
    end
  end

  // adv_q arrives late, so it only selects between two settled addresses.
  assign read_addr = adv_q ? next_read_addr : held_read_addr;

  // Macro
  pnc_sram_1r1w_128x64 u_sram (
    .clk          (clk),
    .write_enable (adv_q),
    .write_addr   (wp),
    .write_data   (write_data),
    .read_enable  (1'b1),
    .read_addr    (read_addr),
    .read_data    (macro_data)
  );

  // Read register
  pnc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (adv_q | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  always_ff @(posedge read_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= word_valid;
    end
  end

endmodule
