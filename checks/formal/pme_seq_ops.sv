`timescale 1ns/1ps

// SEQUENCER COMMAND RANGE
// A property harness of the job sequencer alone: every command that the sequencer issues to a slice
// carries an operation that the slice's command accept takes (1 to OP_LAST). The slices register
// seq_cmd under seq_cmd_valid and accept on the registered copy, so at the top the accept's range
// term never refuses a command. The harness starts in reset, as sign-off's proofs of the top do, and
// leaves every other input free.
module pme_seq_ops #(
  parameter [3:0] OP_LAST = 4'd8
) (
  input wire        clk,
  input wire        reset,
  input wire        command_pending,
  input wire [1:0]  command_target,
  input wire [2:0]  command_value,
  input wire        job_start,
  input wire [7:0]  seq_done,
  input wire        output_last
);

  wire        command_answer;
  wire        command_taken;
  wire        job_open;
  wire        gload_start;
  wire [2:0]  size;
  wire [15:0] seq_cmd;
  wire [7:0]  seq_cmd_valid;
  wire [7:0]  seq_clk_en;
  wire        xbar_enable;
  wire        xbar_clear;
  wire        pout_enable;
  wire [59:0] status_word;

  pme_seq u_seq (
    .clk             (clk),
    .reset           (reset),
    .command_pending (command_pending),
    .command_target  (command_target),
    .command_value   (command_value),
    .command_answer  (command_answer),
    .command_taken   (command_taken),
    .job_start       (job_start),
    .job_open        (job_open),
    .gload_start     (gload_start),
    .size            (size),
    .seq_cmd         (seq_cmd),
    .seq_cmd_valid   (seq_cmd_valid),
    .seq_done        (seq_done),
    .seq_clk_en      (seq_clk_en),
    .xbar_enable     (xbar_enable),
    .xbar_clear      (xbar_clear),
    .pout_enable     (pout_enable),
    .output_last     (output_last),
    .status_word     (status_word)
  );

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  always @(*) begin
    if (!started)
      assume (reset);
    if (started && (seq_cmd_valid != 8'd0))
      assert ((seq_cmd[3:0] != 4'd0) && (seq_cmd[3:0] <= OP_LAST));
  end

endmodule
