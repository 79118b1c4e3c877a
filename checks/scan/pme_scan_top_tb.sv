// Scan shift of the top netlist with its slices, both clocks at the shift clock's 10 ns.
`timescale 1ns/1ps
module pme_scan_top_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  wire [18:0] scan_in;
  wire [18:0] scan_out;

  pme_top dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .gin_data    (256'd0),
    .gin_valid   (1'b0),
    .gin_ready   (),
    .pout_data   (),
    .pout_valid  (),
    .pout_ready  (1'b0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  pme_scan_check #(.CHAINS(19)) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
