// Flags every control output of the top and of its slices that is unknown once its domain's first reset has ended.
`timescale 1ns/1ps
module pme_xcheck_watch (
  input wire       clk,
  input wire       pclk,
  input wire       rst_n,
  input wire       presetn,
  input wire       gin_ready,
  input wire       pout_valid,
  input wire       apb_pready,
  input wire       apb_pslverr,
  input wire [7:0] seq_done,
  input wire [7:0] slice_pout_valid,
  input wire [7:0] xb_out_valid
);

  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknowns = 0;

  always @(posedge rst_n)
    core_armed <= 1'b1;

  always @(posedge presetn)
    apb_armed <= 1'b1;

  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= 10)
      $error("unknown %s at %0.3f ns", name, $realtime);
  endtask

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(gin_ready))
        unknown("gin_ready");
      if ($isunknown(pout_valid))
        unknown("pout_valid");
      for (int slice = 0; slice < 8; slice++) begin
        if ($isunknown(seq_done[slice]))
          unknown($sformatf("u_slice_%0d seq_done", slice));
        if ($isunknown(slice_pout_valid[slice]))
          unknown($sformatf("u_slice_%0d pout_valid", slice));
        if ($isunknown(xb_out_valid[slice]))
          unknown($sformatf("u_slice_%0d xb_out_valid", slice));
      end
    end
  end

  // APB OUTPUTS
  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        unknown("apb_pready");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr");
    end
  end

  final begin
    if (core_samples == 0 || apb_samples == 0)
      $display("xcheck: FAIL, no samples after reset (core %0d, APB %0d)", core_samples, apb_samples);
    else if (unknowns != 0)
      $display("xcheck: FAIL, %0d unknown control outputs in %0d core and %0d APB cycles after reset", unknowns, core_samples, apb_samples);
    else
      $display("xcheck: PASS, no unknown control output in %0d core and %0d APB cycles after reset", core_samples, apb_samples);
  end

endmodule

bind pme_top pme_xcheck_watch watch (.*);
