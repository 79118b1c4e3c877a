`timescale 1ns/1ps

// LANE OUTPUT SLOTS
// A property harness of one butterfly lane: each word that the lane's output register takes is built
// from results of slots that issued in a valid cycle. p' and the second half of a phase or influence
// word read the result register of the slot before theirs, and q' reads the result registers of the
// two slots before; those slots must have been valid. The lane's emit conditions and result_valid are
// brought out as ports by the proof's script (yosys expose), since the lane has no such ports. The
// lane starts from a state of zeros, as sign-off's proofs do, and every input, reset included, is free.
module pme_lane_slots (
  input wire         clk,
  input wire         rst_n,
  input wire         in_valid,
  input wire [2:0]   in_op,
  input wire         in_first,
  input wire [5:0]   in_angle0,
  input wire [5:0]   in_angle1,
  input wire         in_conj,
  input wire         in_negate,
  input wire [31:0]  in_g0,
  input wire [31:0]  in_g1,
  input wire [127:0] in_word
);
  wire         out_valid;
  wire [127:0] out_word;
  wire         emit_p;
  wire         emit_product;
  wire         emit_q;
  wire         emit_word;
  wire         result_valid;

  pme_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_op        (in_op),
    .in_first     (in_first),
    .in_angle0    (in_angle0),
    .in_angle1    (in_angle1),
    .in_conj      (in_conj),
    .in_negate    (in_negate),
    .in_g0        (in_g0),
    .in_g1        (in_g1),
    .in_word      (in_word),
    .out_valid    (out_valid),
    .out_word     (out_word),
    .emit_p       (emit_p),
    .emit_product (emit_product),
    .emit_q       (emit_q),
    .emit_word    (emit_word),
    .result_valid (result_valid)
  );

  // result_valid of the cycle before: the slot that result_b_prior holds
  reg result_valid_prior = 1'b0;
  always @(posedge clk) result_valid_prior <= result_valid;

  always @(*) begin
    if (emit_p || emit_product) assert (result_valid);
    if (emit_q) assert (result_valid && result_valid_prior);
    if (emit_word) assert (result_valid);
  end
endmodule
