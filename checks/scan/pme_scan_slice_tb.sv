// Scan shift of the slice netlist at the shift clock's 10 ns.
`timescale 1ns/1ps
module pme_scan_slice_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  wire [1:0] scan_in;
  wire [1:0] scan_out;

  pme_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .slice_id      (3'd0),
    .gin_data      (256'd0),
    .gin_valid     (1'b0),
    .pout_data     (),
    .pout_valid    (),
    .pout_ready    (1'b0),
    .xb_out_data   (),
    .xb_out_valid  (),
    .xb_in_data    (128'd0),
    .xb_in_valid   (1'b0),
    .seq_cmd_valid (1'b0),
    .seq_cmd       (16'd0),
    .seq_done      (),
    .seq_clk_en    (1'b0),
    .scale_flag    (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  pme_scan_check #(.CHAINS(2)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
