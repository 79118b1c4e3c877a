// Reset synchronizers for both clocks and the reset pipeline to the slices.
module pme_reset_sync (
  input  wire       clk,
  input  wire       pclk,
  input  wire       rst_n,         // pin, asynchronous
  input  wire       presetn,       // pin, asynchronous
  output reg        apb_reset,     // pclk domain, active high
  output wire       core_rst_n,    // clk domain, synchronizer output

  // clk domain, one register for each unit and each slice, so each can sit beside its loads
  output reg        seq_reset,
  output reg        regs_reset,
  output reg        gin_reset,
  output reg        pout_reset,
  output reg        xbar_reset,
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

  assign core_rst_n = core_rst_n_sync;

  // DOMAIN RESETS
  always @(posedge pclk) begin
    apb_reset <= !apb_rst_n_sync;
  end

  always @(posedge clk) begin
    seq_reset <= !core_rst_n_sync;
    regs_reset <= !core_rst_n_sync;
    gin_reset <= !core_rst_n_sync;
    pout_reset <= !core_rst_n_sync;
    xbar_reset <= !core_rst_n_sync;
    slice_rst_n <= {8{core_rst_n_sync}};
  end

endmodule
