`timescale 1ns/1ps

// Samples a slice's command and flag ports at the falling edge of clk into the bench's package.
module pme_slice_port_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        seq_cmd_valid,
  input logic [15:0] seq_cmd,
  input logic        seq_done,
  input logic [1:0]  scale_flag
);
  int slot = -1;

  initial slot = pme_slice_ports::attach();

  always @(negedge clk)
    if (slot >= 0 && slot < pme_slice_ports::SLICES) begin
      pme_slice_ports::reset_n[slot] = rst_n;
      pme_slice_ports::cmd_valid[slot] = seq_cmd_valid;
      pme_slice_ports::cmd[slot] = seq_cmd;
      pme_slice_ports::done[slot] = seq_done;
      pme_slice_ports::flag[slot] = scale_flag;
    end
endmodule

// The monitor reads only the slice's own ports, which every netlist of the slice keeps.
bind pme_slice pme_slice_port_monitor slice_port_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .seq_cmd_valid (seq_cmd_valid),
  .seq_cmd       (seq_cmd),
  .seq_done      (seq_done),
  .scale_flag    (scale_flag)
);
