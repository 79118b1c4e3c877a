`timescale 1ns/1ps

// GATE AND COMMAND SAMPLES
// Every clock gate and every slice reports here, and the judge bound into the bench reads them.
package pme_gate_samples;
  localparam int SLICES = 8;
  localparam int MOST   = 64;

  typedef enum int {ENTRY, LANE, SPECTRAL, CROSSBAR, OUTPUT_CHAIN, UNKNOWN} kind_t;

  int    gates = 0;
  string name   [MOST];
  kind_t kind   [MOST];
  int    slice  [MOST];
  logic  enable [MOST];

  int          slices = 0;
  logic        reset_n   [SLICES];
  logic        cmd_valid [SLICES];
  logic [15:0] cmd       [SLICES];
  logic        done      [SLICES];

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // A gate is known by its instance: the slice's entry, lane and spectral gates and the top's
  // crossbar and output-chain gates.
  function automatic int attach(input string path);
    int at;
    int slot;
    slot = gates++;
    if (slot >= MOST)
      return -1;
    name[slot] = path;
    enable[slot] = 1'bx;
    at = find(path, "u_slice_");
    slice[slot] = at >= 0 ? path.getc(at + 8) - "0" : -1;
    if (slice[slot] >= 0 && find(path, ".u_entry_gate.") >= 0)
      kind[slot] = ENTRY;
    else if (slice[slot] >= 0 && find(path, ".u_lane_gate.") >= 0)
      kind[slot] = LANE;
    else if (slice[slot] >= 0 && find(path, ".u_spectral_gate.") >= 0)
      kind[slot] = SPECTRAL;
    else if (slice[slot] < 0 && find(path, ".u_xbar.u_gate.") >= 0)
      kind[slot] = CROSSBAR;
    else if (slice[slot] < 0 && find(path, ".u_pout.u_gate.") >= 0)
      kind[slot] = OUTPUT_CHAIN;
    else
      kind[slot] = UNKNOWN;
    return slot;
  endfunction
endpackage

// PROBES
module pme_gate_probe (
  input wire enable
);
  int slot = -1;

  initial slot = pme_gate_samples::attach($sformatf("%m"));

  always @(enable)
    if (slot >= 0)
      pme_gate_samples::enable[slot] = enable;
endmodule

module pme_slice_command_probe (
  input wire        rst_n,
  input wire [2:0]  slice_id,
  input wire        seq_cmd_valid,
  input wire [15:0] seq_cmd,
  input wire        seq_done
);
  initial pme_gate_samples::slices++;

  always @(*)
    if (!$isunknown(slice_id)) begin
      pme_gate_samples::reset_n[slice_id] = rst_n;
      pme_gate_samples::cmd_valid[slice_id] = seq_cmd_valid;
      pme_gate_samples::cmd[slice_id] = seq_cmd;
      pme_gate_samples::done[slice_id] = seq_done;
    end
endmodule

// JUDGE
// Samples at the rising edge of clk, where the gates' enables and the slice ports still hold the
// values of the cycle that ends there, and the bench's state is that of the falling edge before.
module pme_gate_judge (
  input wire clk,
  input wire rst_n,
  input wire judging,
  input wire job_active,
  input wire g_load_maybe
);
  import pme_gate_samples::*;

  localparam int L = 14;                // lane write latency
  localparam int DRAIN = L + 2;         // cycles after a command's seq_done until its pipelines are empty
  localparam int QUIET_GRACE = 64;      // cycles from the end of a job, a G load or a reset until idle
  localparam int RESET_GRACE = 4;       // cycles after a slice's reset until its gates answer to commands
  localparam int RESET_MIN = 43;        // the core reset's minimum length, in clk cycles

  // UNITS
  // A unit's gate is judged in the commands that do not use it, from DRAIN cycles after the seq_done of
  // the last command that did. Three windows are left out, because the RTL keeps the gate open there:
  // the lanes in a transpose that follows an FFT stage, the spectral unit from its sub-passes to the
  // inverse transposes, and the crossbar in the first FFT stage after the transposes.
  localparam int UNITS = 4;
  localparam logic [15:0] USES [UNITS] = '{
    16'b0000_0000_1110_1000,            // lanes: FFT stage 3, spectral 5 to 7
    16'b0000_0000_1110_0000,            // spectral unit: spectral 5 to 7
    16'b0000_0000_0001_0000,            // crossbar: transpose 4
    16'b0000_0001_0000_0000             // output chain: unload 8
  };
  localparam logic [15:0] JUDGED [UNITS] = '{
    16'b0000_0001_0000_0110,            // lanes: load, G load, unload
    16'b0000_0001_0000_0110,            // spectral unit: load, G load, unload
    16'b0000_0001_1110_0110,            // crossbar: load, G load, spectral, unload
    16'b0000_0000_1111_1110             // output chain: every command but unload
  };
  localparam string UNIT_NAME [UNITS] = '{"lanes", "spectral unit", "crossbar", "output chain"};

  logic        used      [SLICES][UNITS];
  longint      last_done [SLICES][UNITS];
  int          reset_for [SLICES];
  logic  [3:0] op        [SLICES];
  longint      cycle = 0;
  int          quiet_for = 0;
  int          reset_cycles = 0;
  int          failures = 0;
  longint      idle_samples = 0;
  longint      unit_samples = 0;
  longint      reset_samples = 0;
  logic        checked = 1'b0;

  function automatic string op_name(input logic [3:0] value);
    case (value)
      4'd1: return "load";
      4'd2: return "G load";
      4'd3: return "FFT stage";
      4'd4: return "transpose";
      4'd5: return "spectral 1";
      4'd6: return "spectral 2";
      4'd7: return "spectral 3";
      4'd8: return "unload";
      default: return "no command";
    endcase
  endfunction

  function automatic int unit_of(input kind_t value);
    case (value)
      LANE: return 0;
      SPECTRAL: return 1;
      CROSSBAR: return 2;
      OUTPUT_CHAIN: return 3;
      default: return -1;
    endcase
  endfunction

  // The first wrong sample of each gate is printed.
  logic reported [MOST] = '{default: 1'b0};

  task automatic wrong_enable(input int gate, input string state);
    failures++;
    if (!reported[gate])
      $display("gate-enables: %s enable %b %s at cycle %0d (%0.3f ns)", name[gate], enable[gate], state, cycle, $realtime);
    reported[gate] = 1'b1;
  endtask

  // Gates that a slice's commands close: the top's follow slice 0, since the slices run in lockstep.
  function automatic int owner(input int gate);
    return slice[gate] >= 0 ? slice[gate] : 0;
  endfunction

  initial
    for (int s = 0; s < SLICES; s++) begin
      reset_for[s] = 0;
      op[s] = 4'd0;
      for (int u = 0; u < UNITS; u++) begin
        used[s][u] = 1'b0;
        last_done[s][u] = -1000;
      end
    end

  always @(posedge clk) begin
    cycle++;

    // COMMANDS AT THE SLICE PORTS
    for (int s = 0; s < SLICES; s++) begin
      if (reset_n[s] !== 1'b1) begin
        reset_for[s] = 0;
        op[s] = 4'd0;
        for (int u = 0; u < UNITS; u++) begin
          used[s][u] = 1'b0;
          last_done[s][u] = -1000;
        end
      end else begin
        reset_for[s]++;
        if (cmd_valid[s] === 1'b1) begin
          op[s] = cmd[s][3:0];
          for (int u = 0; u < UNITS; u++)
            used[s][u] = USES[u][op[s]];
        end
        if (done[s] === 1'b1)
          for (int u = 0; u < UNITS; u++)
            if (used[s][u])
              last_done[s][u] = cycle;
      end
    end

    // ENGINE IDLE
    // No job, no G load and no reset: every functional gate is closed.
    if (judging && rst_n && !job_active && !g_load_maybe)
      quiet_for++;
    else
      quiet_for = 0;

    // IN RESET
    // The synchronized reset is ORed into every gate's enable, and the minimum length lets it arrive.
    reset_cycles = rst_n ? 0 : reset_cycles + 1;

    if (judging) begin
      checked = 1'b1;
      for (int g = 0; g < gates && g < MOST; g++) begin
        int u;
        int s;
        if (reset_cycles >= RESET_MIN) begin
          reset_samples++;
          if (enable[g] !== 1'b1)
            wrong_enable(g, $sformatf("after %0d cycles of core reset", reset_cycles));
          continue;
        end
        if (quiet_for > QUIET_GRACE) begin
          idle_samples++;
          if (enable[g] !== 1'b0)
            wrong_enable(g, $sformatf("with the engine idle for %0d cycles", quiet_for));
          continue;
        end

        // UNITS OUTSIDE THEIR COMMANDS
        u = unit_of(kind[g]);
        s = owner(g);
        if (u < 0 || reset_for[s] < RESET_GRACE || used[s][u] || !JUDGED[u][op[s]] || cycle < last_done[s][u] + DRAIN)
          continue;
        unit_samples++;
        if (enable[g] !== 1'b0)
          wrong_enable(g, $sformatf("for the %s during %s in slice %0d", UNIT_NAME[u], op_name(op[s]), s));
      end
    end
  end

  // VERDICT
  final begin
    int unknown;
    int lanes;
    unknown = 0;
    lanes = 0;
    for (int g = 0; g < gates && g < MOST; g++) begin
      if (kind[g] == UNKNOWN) begin
        unknown++;
        $display("gate-enables: %s has no rule", name[g]);
      end
      if (kind[g] == LANE)
        lanes++;
    end
    if (!checked || gates == 0 || slices != SLICES || reset_samples + idle_samples + unit_samples == 0)
      $display("gate-enables: FAIL, nothing judged (%0d gates, %0d slice probes, %0d samples)", gates, slices, reset_samples + idle_samples + unit_samples);
    else if (gates > MOST || unknown != 0 || gates != 2 * SLICES + lanes + 2 || lanes % SLICES != 0)
      $display("gate-enables: FAIL, %0d gates found, %0d of them unknown, %0d lane gates", gates, unknown, lanes);
    else if (failures != 0)
      $display("gate-enables: FAIL, %0d wrong enables in %0d samples in reset, %0d with the engine idle and %0d with a unit idle, of %0d gates",
               failures, reset_samples, idle_samples, unit_samples, gates);
    else
      $display("gate-enables: PASS, %0d gates, open in %0d samples in reset, closed in %0d with the engine idle and %0d with their unit idle",
               gates, reset_samples, idle_samples, unit_samples);
  end
endmodule

bind pme_clock_gate pme_gate_probe gate_probe (.enable(enable));
bind pme_slice pme_slice_command_probe command_probe (.*);
bind pme_tb pme_gate_judge gate_judge (.*);
