--- a/tb/pme_tb.sv
+++ b/tb/pme_tb.sv
@@ -1,5 +1,24 @@
 `timescale 1ns/1ps
 
+// SLICE PORT SAMPLES
+// Filled by a monitor on each slice in the run of the slice port checks, and empty in sign-off's runs,
+// whose bench may not reach inside the design.
+package pme_slice_ports;
+  localparam int SLICES = 8;
+
+  int monitors = 0;
+  logic        reset_n   [SLICES];
+  logic        cmd_valid [SLICES];
+  logic [15:0] cmd       [SLICES];
+  logic        done      [SLICES];
+  logic [1:0]  flag      [SLICES];
+
+  function automatic int attach();
+    monitors++;
+    return monitors - 1;
+  endfunction
+endpackage
+
 module pme_tb;
 
   // REGISTER MAP
@@ -23,7 +42,10 @@
   localparam int STREAM_RESET_EDGE = 3;     // core reset edge from which gin_ready and pout_valid are low
   localparam int APB_RESET_CYCLES  = 4;
   localparam int PAIR_CYCLES_MAX   = 56000;
-  localparam int PAIR_CYCLES_EXACT = 44522;  // schedule and phase changes, no stalls
+  localparam int WRITE_LATENCY     = 14;    // lane read to write, L
+  localparam int PAIR_CYCLES_EXACT = 44522 + 7 * (WRITE_LATENCY - 14);  // 28 cycles a step of 4 in L
+  localparam int CLASS_DELAY       = WRITE_LATENCY + 4;  // seq_done to its class on scale_flag
+  localparam int FLAG_CLEAR_LIMIT  = 4;     // load command to cleared flags
   localparam int APB_WAIT_LIMIT    = 200;   // pclk cycles for one access
   localparam int POLL_LIMIT        = 60;    // register reads while waiting for status
 
@@ -163,7 +185,7 @@
   task automatic read_case(input string name);
     int points;
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"tests/cases_final/", name, "/"};
     for (int i = 0; i < 5; i++)
       case_info[i] = 32'hFFFFFFFF;
     $readmemh({folder, "info.hex"}, case_info);
@@ -249,9 +271,9 @@
     jobs_queued++;
   endtask
 
-  // Every stage shifts by one, so zero grids have the exponent of any grid, lx + ly + lz.
+  // Only the first forward stage shifts zero grids, which gives the lowest exponent, 2 - (lx + ly + lz).
   function automatic logic [31:0] zero_grid_exponent();
-    return 32'(12 + case_info[0][0] + case_info[0][1] + case_info[0][2]);
+    return 32'(2 - (12 + case_info[0][0] + case_info[0][1] + case_info[0][2]));
   endfunction
 
   // CORE STATE AS THE BENCH KNOWS IT
@@ -285,6 +307,8 @@
   int          job_count_at  [0:63];
   real         job_from_ns   [0:63];
   real         job_to_ns     [0:63];
+  logic [31:0] reported_exp_a = '0;  // EXP_A and EXP_B once the last job's status has crossed
+  logic [31:0] reported_exp_b = '0;
 
   always @(posedge clk)
     core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
@@ -306,6 +330,8 @@
     enable_maybe = 1'b0;
     size_now = '0;
     jobs_since_reset = 0;
+    reported_exp_a = '0;
+    reported_exp_b = '0;
     pout_hold = 1'b0;
     grid_flush = 1'b1;
   endtask
@@ -383,6 +409,9 @@
           job_count_at[jobs_done] = jobs_since_reset;
           job_from_ns[jobs_done] = job_first_ns;
           job_to_ns[jobs_done] = $realtime;
+          check_command_exponents(jobs_done);
+          reported_exp_a = job_exp_a[jobs_done];
+          reported_exp_b = job_exp_b[jobs_done];
           jobs_done++;
           job_active = 1'b0;
           grid_done = 1'b0;
@@ -409,6 +438,247 @@
       grid_take = 1'b0;
   end
 
+  // SLICE PORT CHECKS
+  // The stage shifts and alignments that the sequencer sends, and the class that each lane command leaves
+  // on scale_flag, judged at the slice ports from the samples of the falling edge before.
+  localparam int SLICES = pme_slice_ports::SLICES;
+
+  logic slice_ports_on = 1'b0;  // +slice_ports, with a monitor on every slice
+
+  initial slice_ports_on = $test$plusargs("slice_ports");
+
+  typedef struct packed {
+    int unsigned due;
+    logic        grid;
+  } class_event_t;
+
+  class_event_t class_events [$];
+  int          reset_samples [0:SLICES-1];
+  logic        flag_judged   [0:SLICES-1];
+  logic [1:0]  flag_before   [0:SLICES-1];
+  logic        lane_open = 1'b0;       // a lane command issued and not yet done
+  logic        lane_grid = 1'b0;
+  logic        load_seen = 1'b0;
+  int unsigned load_cycle = 0;
+  logic        flags_cleared = 1'b0;   // from a load command until the first class after it
+  logic [1:0]  grid_class [0:1];
+  logic        grid_class_known [0:1];
+  int          forward_shifts [0:1];
+  int          inverse_shifts [0:1];
+  int          transform_stages = 0;
+  logic        command_exponents_ready = 1'b0;
+  int          command_exponent [0:1];
+  int          stage_shifts_checked = 0;
+  int          classes_seen [0:2];
+
+  initial begin
+    for (int s = 0; s < SLICES; s++) begin
+      reset_samples[s] = 0;
+      flag_judged[s] = 1'b0;
+      flag_before[s] = 2'b00;
+    end
+    for (int c = 0; c < 3; c++)
+      classes_seen[c] = 0;
+    forget_job_commands();
+  end
+
+  task automatic forget_job_commands();
+    class_events.delete();
+    lane_open = 1'b0;
+    load_seen = 1'b0;
+    flags_cleared = 1'b0;
+    command_exponents_ready = 1'b0;
+    for (int g = 0; g < 2; g++) begin
+      grid_class[g] = 2'b00;
+      grid_class_known[g] = 1'b0;
+      forward_shifts[g] = 0;
+      inverse_shifts[g] = 0;
+    end
+  endtask
+
+  function automatic int class_shift(input logic [1:0] code);
+    return code[1] ? 2 : int'(code[0]);
+  endfunction
+
+  function automatic int larger(input int a, input int b);
+    return a > b ? a : b;
+  endfunction
+
+  task automatic check_slice_ports();
+    logic any_reset;
+    logic class_due;
+    logic class_grid;
+    logic [1:0] flags_or;
+    logic [1:0] flag;
+    logic any_valid, all_valid, any_done, all_done;
+    logic [15:0] command;
+    logic [3:0] op;
+    int shift, expected;
+    int lx, ly, lz;
+
+    if (!slice_ports_on)
+      return;
+    if (judging && pme_slice_ports::monitors != SLICES)
+      fail($sformatf("%0d slice port monitors attached, expected %0d", pme_slice_ports::monitors, SLICES));
+
+    // resets
+    any_reset = 1'b0;
+    for (int s = 0; s < SLICES; s++) begin
+      if (pme_slice_ports::reset_n[s] === 1'b0) begin
+        any_reset = 1'b1;
+        reset_samples[s]++;
+      end else begin
+        reset_samples[s] = 0;
+      end
+      if (reset_samples[s] >= 4)
+        flag_judged[s] = 1'b1;
+    end
+    if (any_reset)
+      forget_job_commands();
+
+    // flags
+    class_due = class_events.size() != 0 && class_events[0].due == cycle;
+    class_grid = class_due ? class_events[0].grid : 1'b0;
+    flags_or = 2'b00;
+    for (int s = 0; s < SLICES; s++) begin
+      flag = pme_slice_ports::flag[s];
+      if (flag_judged[s]) begin
+        if ($isunknown(flag))
+          fail("scale_flag of a slice is unknown after its reset");
+        if (flag == 2'b10)
+          fail("scale_flag of a slice reads 10, which is no class");
+        if (reset_samples[s] >= 4 && flag != 2'b00)
+          fail($sformatf("scale_flag of a slice reads %b in the core reset", flag));
+        if (flags_cleared && cycle >= load_cycle + FLAG_CLEAR_LIMIT && flag != 2'b00 && !class_due)
+          fail($sformatf("scale_flag of a slice reads %b %0d cycles after the load command", flag, cycle - load_cycle));
+        if (flag != flag_before[s] && !class_due) begin
+          if (flag != 2'b00)
+            fail($sformatf("scale_flag of a slice changed from %b to %b with no class due", flag_before[s], flag));
+          if (reset_samples[s] == 0 && !(load_seen && cycle > load_cycle && cycle <= load_cycle + FLAG_CLEAR_LIMIT))
+            fail($sformatf("scale_flag of a slice cleared from %b with no load command or reset", flag_before[s]));
+        end
+      end
+      flag_before[s] = flag;
+      flags_or = flags_or | flag;
+    end
+    if (class_due) begin
+      grid_class[class_grid] = flags_or;
+      grid_class_known[class_grid] = 1'b1;
+      classes_seen[class_shift(flags_or)]++;
+      flags_cleared = 1'b0;
+      void'(class_events.pop_front());
+    end
+    if (class_events.size() != 0 && class_events[0].due <= cycle)
+      fail("two lane command classes fall due in one cycle");
+    if (any_reset || !judging)
+      return;
+
+    // done
+    any_done = 1'b0;
+    all_done = 1'b1;
+    for (int s = 0; s < SLICES; s++) begin
+      any_done = any_done | (pme_slice_ports::done[s] === 1'b1);
+      all_done = all_done & (pme_slice_ports::done[s] === 1'b1);
+    end
+    if (lane_open && any_done) begin
+      if (!all_done)
+        fail("the slices raised seq_done of a lane command in different cycles");
+      class_events.push_back('{due: cycle + CLASS_DELAY, grid: lane_grid});
+      lane_open = 1'b0;
+    end
+
+    // commands
+    any_valid = 1'b0;
+    all_valid = 1'b1;
+    command = '0;
+    for (int s = 0; s < SLICES; s++) begin
+      if (pme_slice_ports::cmd_valid[s] === 1'b1) begin
+        if (any_valid && pme_slice_ports::cmd[s] !== command)
+          fail("slices received different commands in one cycle");
+        any_valid = 1'b1;
+        command = pme_slice_ports::cmd[s];
+      end else begin
+        all_valid = 1'b0;
+      end
+    end
+    if (!any_valid)
+      return;
+    if ($isunknown(command))
+      fail($sformatf("seq_cmd is unknown (%h) with seq_cmd_valid high", command));
+    if (lane_open)
+      fail($sformatf("command %h issued before the lane command before it was done", command));
+    op = command[3:0];
+    shift = int'(command[15:14]);
+    if (!all_valid && op != 4'd8)
+      fail($sformatf("command %h reached only some of the slices", command));
+    if (op != 4'd3 && shift != 0)
+      fail($sformatf("command %h has a stage shift of %0d outside an FFT stage", command, shift));
+    case (op)
+      4'd1: begin
+        forget_job_commands();
+        load_seen = 1'b1;
+        load_cycle = cycle;
+        flags_cleared = 1'b1;
+      end
+      4'd3: begin
+        lx = command[11] ? 5 : 4;
+        ly = command[12] ? 5 : 4;
+        lz = command[13] ? 5 : 4;
+        transform_stages = lx + ly + lz;
+        if (!command[5] && command[7:6] == 2'd0 && int'(command[10:8]) == lx - 1) begin
+          expected = 1;
+        end else begin
+          if (!grid_class_known[command[4]])
+            fail($sformatf("stage command %h of grid %s issued before any class of its grid was due", command, command[4] ? "B" : "A"));
+          expected = class_shift(grid_class[command[4]]);
+        end
+        if (shift != expected)
+          fail($sformatf("stage command %h of grid %s carries shift %0d, expected %0d", command, command[4] ? "B" : "A", shift, expected));
+        stage_shifts_checked++;
+        if (command[5])
+          inverse_shifts[command[4]] += shift;
+        else
+          forward_shifts[command[4]] += shift;
+        lane_open = 1'b1;
+        lane_grid = command[4];
+      end
+      4'd5, 4'd6: begin
+        expected = op == 4'd5 ? larger(forward_shifts[0] - forward_shifts[1], 0) : larger(forward_shifts[1] - forward_shifts[0], 0);
+        if (int'(command[10:6]) != expected)
+          fail($sformatf("spectral command %h carries alignment %0d, expected %0d", command, command[10:6], expected));
+        lane_open = 1'b1;
+        lane_grid = op == 4'd5;
+      end
+      4'd7: begin
+        lane_open = 1'b1;
+        lane_grid = 1'b1;
+      end
+      4'd8: begin
+        for (int g = 0; g < 2; g++)
+          command_exponent[g] = larger(forward_shifts[0], forward_shifts[1]) + 1 + inverse_shifts[g] - transform_stages;
+        command_exponents_ready = 1'b1;
+      end
+      4'd2, 4'd4: ;
+      default: fail($sformatf("command %h has no defined operation", command));
+    endcase
+  endtask
+
+  always @(posedge clk)
+    check_slice_ports();
+
+  // The exponents that the sent shifts give must be the model's.
+  task automatic check_command_exponents(input int number);
+    if (!slice_ports_on)
+      return;
+    if (!command_exponents_ready)
+      fail($sformatf("job %0d (%s) ended with no unload command seen at the slices", number, job_case[number]));
+    else if (command_exponent[0] != $signed(job_exp_a[number]) || command_exponent[1] != $signed(job_exp_b[number]))
+      fail($sformatf("job %0d (%s): the stage shifts sent give exponents %0d and %0d, expected %0d and %0d",
+                     number, job_case[number], command_exponent[0], command_exponent[1],
+                     $signed(job_exp_a[number]), $signed(job_exp_b[number])));
+    command_exponents_ready = 1'b0;
+  endtask
+
   // GRID-IN DRIVER
   int grid_gap_percent = 0;
   int grid_long_gap_permille = 0;
@@ -668,6 +938,9 @@
       apb_read(ADDR_CYCLES, cycles);
       apb_read(ADDR_EXP_A, exp_a);
       apb_read(ADDR_EXP_B, exp_b);
+      if (jobs == job_count_at[number] && !exponents_of_job_or_later(number, exp_a, exp_b))
+        fail($sformatf("job %0d (%s): JOBS reads %0d, but EXP_A %0d and EXP_B %0d belong to no job since",
+                       number, job_case[number], jobs, $signed(exp_a), $signed(exp_b)));
       if (jobs == job_count_at[number] && cycles == job_cycles[number] && exp_a == job_exp_a[number]
           && exp_b == job_exp_b[number] && (status[7:0] & status_mask) == status_value)
         return;
@@ -678,6 +951,55 @@
                    status_mask, status_value));
   endtask
 
+  // Exponents read after JOBS has advanced belong to that job, or to a later one that ended in between.
+  function automatic logic exponents_of_job_or_later(input int number, input logic [31:0] exp_a, input logic [31:0] exp_b);
+    for (int k = number; k < jobs_queued; k++)
+      if (exp_a == job_exp_a[k] && exp_b == job_exp_b[k])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // EXPONENTS
+  task automatic expect_exponents(input logic [31:0] exp_a, input logic [31:0] exp_b, input string what);
+    expect_read(ADDR_EXP_A, exp_a, {"EXP_A ", what});
+    expect_read(ADDR_EXP_B, exp_b, {"EXP_B ", what});
+  endtask
+
+  // A read in mid-job returns the exponents of the job before.
+  task automatic exponents_during_job(input int number, input logic [31:0] exp_a, input logic [31:0] exp_b);
+    logic [31:0] read_a, read_b;
+    int unsigned start;
+    start = cycle;
+    while (!(job_active && jobs_done == number && cycle > job_first_cycle + 200)) begin
+      @(posedge clk);
+      if (cycle - start > job_limit())
+        fail($sformatf("job %0d did not start", number));
+    end
+    apb_read(ADDR_EXP_A, read_a);
+    apb_read(ADDR_EXP_B, read_b);
+    if (!job_active || jobs_done != number)
+      fail($sformatf("job %0d ended before its exponents were read", number));
+    if (read_a !== exp_a || read_b !== exp_b)
+      fail($sformatf("during job %0d (%s) EXP_A reads %0d and EXP_B %0d, expected those of the job before, %0d and %0d",
+                     number, job_case[number], $signed(read_a), $signed(read_b), $signed(exp_a), $signed(exp_b)));
+  endtask
+
+  // After an APB reset alone both read 0 until the core's next status word brings back the last job's.
+  task automatic exponents_return(input string what);
+    logic [31:0] read_a, read_b;
+    for (int i = 0; i < POLL_LIMIT; i++) begin
+      apb_read(ADDR_EXP_A, read_a);
+      apb_read(ADDR_EXP_B, read_b);
+      if ((read_a != 0 && read_a != reported_exp_a) || (read_b != 0 && read_b != reported_exp_b))
+        fail($sformatf("%s: EXP_A reads %0d and EXP_B %0d, neither 0 nor the last job's %0d and %0d",
+                       what, $signed(read_a), $signed(read_b), $signed(reported_exp_a), $signed(reported_exp_b)));
+      if (read_a == reported_exp_a && read_b == reported_exp_b)
+        return;
+    end
+    fail($sformatf("%s: EXP_A and EXP_B did not return to the last job's %0d and %0d", what,
+                   $signed(reported_exp_a), $signed(reported_exp_b)));
+  endtask
+
   localparam logic [7:0] STATUS_ALL = 8'hFF;
   localparam logic [7:0] STATUS_DONE = STATUS_G_VALID | STATUS_ENABLED;
 
@@ -709,6 +1031,8 @@
     expect_read(ADDR_EXP_B, 32'h0, "EXP_B after power-up");
     expect_read(ADDR_CYCLES, 32'h0, "CYCLES after power-up");
     expect_read(ADDR_JOBS, 32'h0, "JOBS after power-up");
+    if (slice_ports_on && pme_slice_ports::monitors != SLICES)
+      fail($sformatf("%0d slice port monitors attached, expected %0d", pme_slice_ports::monitors, SLICES));
   endtask
 
   task automatic set_size();
@@ -795,6 +1119,7 @@
     expect_read(ADDR_CTRL, 32'h0, {"CTRL ", what});
     expect_read(ADDR_SIZE, 32'h0, {"SIZE ", what});
     expect_read(ADDR_JOBS, 32'h0, {"JOBS ", what});
+    expect_exponents(32'h0, 32'h0, what);
   endtask
 
   // TESTS
@@ -856,9 +1181,11 @@
     queue_job();
     read_case("s161616b");
     queue_job();
+    exponents_during_job(0, 32'h0, 32'h0);
     wait_job(0, job_limit());
     check_results(0, STATUS_ALL & ~STATUS_BUSY, STATUS_DONE);
     $display("job 0 (s161616): %0d cycles", job_cycles[0]);
+    exponents_during_job(1, job_exp_a[0], job_exp_b[0]);
     wait_job(1, job_limit());
     check_results(1, STATUS_ALL, STATUS_DONE);
     $display("job 1 (s161616b): %0d cycles", job_cycles[1]);
@@ -875,16 +1202,26 @@
     check_results(2, STATUS_ALL, STATUS_DONE);
   endtask
 
+  // The job after small must shift its first stage by one, whatever class small left on the flags.
   task automatic test_fullscale();
     logic error;
     power_up();
-    read_case("fullscale");
+    read_case("small");
     set_size();
     load_influence();
     enable();
     run_job();
     write_ctrl(32'h0, error);
     expect_taken(error, "CTRL.enable cleared between jobs");
+    read_case("fullscale");
+    load_influence();
+    enable();
+    queue_job();
+    exponents_during_job(1, job_exp_a[0], job_exp_b[0]);
+    wait_job(1, job_limit());
+    check_results(1, STATUS_ALL, STATUS_DONE);
+    write_ctrl(32'h0, error);
+    expect_taken(error, "CTRL.enable cleared between jobs");
     read_case("asym");
     set_size();
     load_influence();
@@ -892,6 +1229,34 @@
     run_job();
   endtask
 
+  // Block scaling's own cases: first inverse stages from sub-passes 2 and 3 (split), alignment of A and
+  // of T, and the first forward stage's saturation (fullrow), each with its own influence function.
+  task automatic test_scaling();
+    logic error;
+    power_up();
+    read_case("split");
+    set_size();
+    load_influence();
+    enable();
+    run_job();
+
+    write_ctrl(32'h0, error);
+    expect_taken(error, "CTRL.enable cleared between jobs");
+    read_case("aligna");
+    load_influence();
+    enable();
+    run_job();
+    read_case("alignt");
+    run_job();
+
+    write_ctrl(32'h0, error);
+    expect_taken(error, "CTRL.enable cleared between jobs");
+    read_case("fullrow");
+    load_influence();
+    enable();
+    run_job();
+  endtask
+
   // Commands that a job or an influence load must refuse, with no effect.
   task automatic refused_commands(input string when);
     logic error;
@@ -1068,10 +1433,16 @@
     logic [31:0] data;
     logic [11:0] address;
     logic active_before;
+    int job_before;
     active_before = job_active && cycle > job_first_cycle + 200;
+    job_before = jobs_done;
     wait_cycles(random_below(60));
     address = 12'(4 * random_below(8));
     apb_read(address, data);
+    if (address == ADDR_EXP_A && active_before && job_active && jobs_done == job_before && data != reported_exp_a)
+      fail($sformatf("EXP_A reads %0d during a job, expected the job before's %0d", $signed(data), $signed(reported_exp_a)));
+    if (address == ADDR_EXP_B && active_before && job_active && jobs_done == job_before && data != reported_exp_b)
+      fail($sformatf("EXP_B reads %0d during a job, expected the job before's %0d", $signed(data), $signed(reported_exp_b)));
     if (address == ADDR_STATUS && active_before && job_active && (data[4:0] & ~STATUS_BUSY) != STATUS_DONE)
       fail($sformatf("STATUS reads %08h during a job", data));
     if (address == ADDR_STATUS && active_before && job_active && !data[1])
@@ -1084,6 +1455,7 @@
   task automatic test_reset_core();
     logic error;
     logic [31:0] data;
+    logic [31:0] exp_before_a, exp_before_b;
     power_up();
     read_case("s161616");
     set_size();
@@ -1108,14 +1480,19 @@
     expect_read(ADDR_CTRL, 32'h0, "CTRL after a core reset");
     expect_read(ADDR_SIZE, 32'h0, "SIZE after a core reset");
     expect_read(ADDR_JOBS, 32'h0, "JOBS after a core reset");
+    expect_exponents(32'h0, 32'h0, "after a core reset");
     enable();
     run_job();
 
+    // The exponents of the last job stand during the reset, and the abandoned job is never reported.
     read_case("s161616b");
     queue_job();
     wait_pot_beats(200, job_limit());
+    exp_before_a = reported_exp_a;
+    exp_before_b = reported_exp_b;
     assert_core_reset();
     poll_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "during a core reset");
+    expect_exponents(exp_before_a, exp_before_b, "during a core reset");
     expect_read(ADDR_CTRL, 32'h0, "CTRL during a core reset");
     expect_read(ADDR_SIZE, 32'h0, "SIZE during a core reset");
     command_load_g(error);
@@ -1129,6 +1506,7 @@
     wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
     check_core_reset_values_after_load("after a long core reset");
     enable();
+    read_case("s161616b");
     run_job();
   endtask
 
@@ -1137,6 +1515,7 @@
     expect_read(ADDR_CTRL, 32'h0, {"CTRL ", what});
     expect_read(ADDR_SIZE, 32'h0, {"SIZE ", what});
     expect_read(ADDR_JOBS, 32'h0, {"JOBS ", what});
+    expect_exponents(32'h0, 32'h0, what);
   endtask
 
   // APB reset alone: the job goes on, and the settings command is taken once the core is idle.
@@ -1174,6 +1553,7 @@
     assert_apb_reset();
     release_apb_reset();
     apb_read(ADDR_STATUS, data, 1'b1);
+    exponents_return("after an APB reset in mid influence load");
     wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
     poll_status(STATUS_ENABLED | STATUS_G_VALID | STATUS_G_LOADING | STATUS_BUSY, 8'h00, "after the settings command that followed an influence load");
     load_g_when_taken(1'b0);
@@ -1566,6 +1946,7 @@
       "sizes": test_sizes();
       "two_jobs": test_two_jobs();
       "fullscale": test_fullscale();
+      "scaling": test_scaling();
       "stalls": test_stalls();
       "reset_core": test_reset_core();
       "reset_apb": test_reset_apb();
@@ -1599,6 +1980,9 @@
       run_test();
     end
     wait_cycles(20);
+    if (slice_ports_on)
+      $display("slice ports: %0d stage shifts checked, lane command classes 0, 1 and 2 seen %0d, %0d and %0d times",
+               stage_shifts_checked, classes_seen[0], classes_seen[1], classes_seen[2]);
     pass();
   end
 
