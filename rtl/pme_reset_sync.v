// Reset synchronizers for both clocks and the reset pipeline to the slices.
module pme_reset_sync (
  input  wire       clk,
  input  wire       pclk,
  input  wire       rst_n,         // pin, asynchronous
  input  wire       presetn,       // pin, asynchronous
  output reg        core_reset,    // clk domain, active high
  output reg        apb_reset,     // pclk domain, active high
  output reg  [7:0] slice_rst_n
);

  wire core_rst_n_sync;
  wire apb_rst_n_sync;

  // SYNCHRONIZERS
  pme_sync u_sync_core (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  pme_sync u_sync_apb (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n_sync)
  );

  // DOMAIN RESETS
  always @(posedge clk) begin
    core_reset <= !core_rst_n_sync;
  end

  always @(posedge pclk) begin
    apb_reset <= !apb_rst_n_sync;
  end

  // SLICE RESET PIPELINE
  // One register per slice, so each can sit at its slice's port edge.
  always @(posedge clk) begin
    slice_rst_n <= {8{!core_reset}};
  end

endmodule
