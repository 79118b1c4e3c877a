// Flags a block scaling flag or exponent register that is unknown once its domain's first reset has ended.
`timescale 1ns/1ps
module pme_xcheck_scaling (
  input wire        clk,
  input wire        pclk,
  input wire        rst_n,
  input wire        presetn,
  input wire [15:0] scale_flag,
  input wire [6:0]  exponent_a,
  input wire [6:0]  exponent_b,
  input wire [6:0]  status_exponent_a,
  input wire [6:0]  status_exponent_b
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

  // CORE SIDE
  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      for (int slice = 0; slice < 8; slice++)
        if ($isunknown(scale_flag[slice * 2 +: 2]))
          unknown($sformatf("u_slice_%0d scale_flag", slice));
      if ($isunknown(exponent_a))
        unknown("u_seq exponent_a");
      if ($isunknown(exponent_b))
        unknown("u_seq exponent_b");
    end
  end

  // APB SIDE
  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(status_exponent_a))
        unknown("u_apb_regs status_exponent_a");
      if ($isunknown(status_exponent_b))
        unknown("u_apb_regs status_exponent_b");
    end
  end

  final begin
    if (core_samples == 0 || apb_samples == 0)
      $display("xcheck-scaling: FAIL, no samples after reset (core %0d, APB %0d)", core_samples, apb_samples);
    else if (unknowns != 0)
      $display("xcheck-scaling: FAIL, %0d unknown scale flags or exponents in %0d core and %0d APB cycles after reset", unknowns, core_samples, apb_samples);
    else
      $display("xcheck-scaling: PASS, no unknown scale flag or exponent in %0d core and %0d APB cycles after reset", core_samples, apb_samples);
  end

endmodule

bind pme_top pme_xcheck_scaling scaling (
  .clk               (clk),
  .pclk              (pclk),
  .rst_n             (rst_n),
  .presetn           (presetn),
  .scale_flag        (scale_flag),
  .exponent_a        (u_seq.exponent_a),
  .exponent_b        (u_seq.exponent_b),
  .status_exponent_a (u_apb_regs.status_exponent_a),
  .status_exponent_b (u_apb_regs.status_exponent_b)
);
