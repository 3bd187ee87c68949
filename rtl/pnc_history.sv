// Loop history recorder on the single-port 256x64 macro.
//
// From the step at which the accumulators start, every (decimation + 1)-th
// step writes {theta, e, f, mag} at hp until the recorder freezes, which
// happens a programmable number of records after the first trigger since the
// last arm. At one edge the record of the step comes first, then a loss of
// lock at that step, then an arm and a trigger command. The macro is read for
// the ring only in a cycle in which the recorder is frozen, so a read never
// meets a write.
module pnc_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        adv_q,
  input  logic        acc_run,

  // Record fields
  input  logic [15:0] theta,
  input  logic [15:0] phase_error,
  input  logic [15:0] freq,
  input  logic [15:0] magnitude,

  // Lock state and configuration
  input  logic        locked,
  input  logic        in_lock,
  input  logic [7:0]  lock_length,
  input  logic [7:0]  decimation,
  input  logic [7:0]  post,
  input  logic        trigger_on_loss,

  // Commands and stamps
  input  logic        arm,
  input  logic        trigger,
  input  logic [31:0] step_next,

  // Ring reads and state
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data,
  output logic        frozen,
  output logic        armed,
  output logic [7:0]  write_address,
  output logic [31:0] record_count,
  output logic [31:0] trigger_stamp,
  output logic [31:0] arm_stamp
);

  // Recorder state
  logic [7:0]  post_count;
  logic [7:0]  decimation_count;
  logic        record_step;
  logic        write_enable;
  logic        loss;

  // A reset asserted in an enabled cycle must not leave a record behind,
  // since the memory keeps its contents through the reset
  assign record_step = adv_q && acc_run && !frozen && !rst;
  assign write_enable = record_step && decimation_count == 8'd0;

  // Loss of lock: the counter of a locked loop drops to 0 at this step, which
  // ends the lock unless the length is 0
  assign loss = adv_q && acc_run && trigger_on_loss && locked && !in_lock
                && lock_length != 8'd0;

  logic        armed_next;
  logic        frozen_next;
  logic [7:0]  post_next;
  logic [7:0]  decimation_next;
  logic [7:0]  address_next;
  logic [31:0] count_next;
  logic [31:0] trigger_stamp_next;
  logic [31:0] arm_stamp_next;

  always_comb begin
    armed_next = armed;
    frozen_next = frozen;
    post_next = post_count;
    decimation_next = decimation_count;
    address_next = write_address;
    count_next = record_count;
    trigger_stamp_next = trigger_stamp;
    arm_stamp_next = arm_stamp;

    // Record of this step
    if (record_step) begin
      if (decimation_count != 8'd0) begin
        decimation_next = decimation_count - 8'd1;
      end else begin
        decimation_next = decimation;
        address_next = write_address + 8'd1;
        count_next = record_count + 32'd1;
        if (!armed && post_count != 8'd0) begin
          post_next = post_count - 8'd1;
          frozen_next = post_count == 8'd1;
        end
      end
    end

    // Loss of lock at this step, then the commands, arm first
    if (loss && armed) begin
      armed_next = 1'b0;
      frozen_next = post == 8'd0;
      post_next = post;
      trigger_stamp_next = step_next;
    end

    if (arm) begin
      armed_next = 1'b1;
      frozen_next = 1'b0;
      post_next = '0;
      decimation_next = '0;
      address_next = '0;
      count_next = '0;
      arm_stamp_next = step_next;
    end

    if (trigger && armed_next) begin
      armed_next = 1'b0;
      frozen_next = post == 8'd0;
      post_next = post;
      trigger_stamp_next = step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
      frozen <= 1'b0;
      post_count <= '0;
      decimation_count <= '0;
      write_address <= '0;
      record_count <= '0;
      trigger_stamp <= '0;
      arm_stamp <= '0;
    end else begin
      armed <= armed_next;
      frozen <= frozen_next;
      post_count <= post_next;
      decimation_count <= decimation_next;
      write_address <= address_next;
      record_count <= count_next;
      trigger_stamp <= trigger_stamp_next;
      arm_stamp <= arm_stamp_next;
    end
  end

  // History memory
  pnc_sram_1rw_256x64 u_sram (
    .clk          (clk),
    .enable       (write_enable | read_enable),
    .write_enable (write_enable),
    .addr         (read_enable ? read_address : write_address),
    .write_data   ({theta, phase_error, freq, magnitude}),
    .read_data    (read_data)
  );

  // Recorder checks
  read_never_writes: assert property (@(posedge clk) disable iff (rst) read_enable |-> frozen && !write_enable);
  armed_not_frozen: assert property (@(posedge clk) disable iff (rst) armed |-> !frozen);

endmodule
