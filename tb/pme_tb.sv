`timescale 1ns/1ps

module pme_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_SIZE   = 12'h004;
  localparam logic [11:0] ADDR_CMD    = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_EXP_A  = 12'h010;
  localparam logic [11:0] ADDR_EXP_B  = 12'h014;
  localparam logic [11:0] ADDR_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_JOBS   = 12'h01C;

  localparam logic [7:0] STATUS_CORE_RESET = 8'h01;
  localparam logic [7:0] STATUS_BUSY       = 8'h02;
  localparam logic [7:0] STATUS_G_LOADING  = 8'h04;
  localparam logic [7:0] STATUS_G_VALID    = 8'h08;
  localparam logic [7:0] STATUS_ENABLED    = 8'h10;

  // LIMITS
  localparam int CORE_RESET_CYCLES = 64;
  localparam int STREAM_RESET_EDGE = 3;     // core reset edge from which gin_ready and pout_valid are low
  localparam int APB_RESET_CYCLES  = 4;
  localparam int PAIR_CYCLES_MAX   = 56000;
  localparam int PAIR_CYCLES_EXACT = 44522;  // schedule and phase changes, no stalls
  localparam int APB_WAIT_LIMIT    = 200;   // pclk cycles for one access
  localparam int POLL_LIMIT        = 60;    // register reads while waiting for status

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int unsigned cycle = 0;     // rising clk edges, counted at the falling edge before each
  real clk_period_ns = 0.709;
  real pclk_period_ns = 10.0;

  initial begin : core_clock
    real high_ns;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.709;
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(clk_period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd phase, so its edges fall inside core cycles and walk across them.
  initial begin : apb_clock
    real high_ns;
    if (!$value$plusargs("pclk_ns=%f", pclk_period_ns))
      pclk_period_ns = 10.0;
    high_ns = $floor(pclk_period_ns * 500.0) / 1000.0;
    #3.217;
    forever begin
      pclk = 1'b1;
      #(high_ns) pclk = 1'b0;
      #(pclk_period_ns - high_ns);
    end
  end

  // DESIGN
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] gin_data = '0;
  logic         gin_valid = 1'b0;
  wire          gin_ready;
  wire  [255:0] pout_data;
  wire          pout_valid;
  logic         pout_ready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [18:0]  scan_out;

  pme_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .gin_data    (gin_data),
    .gin_valid   (gin_valid),
    .gin_ready   (gin_ready),
    .pout_data   (pout_data),
    .pout_valid  (pout_valid),
    .pout_ready  (pout_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (19'd0),
    .scan_out    (scan_out)
  );

  // VERDICT
  string test_name = "";
  logic finished = 1'b0;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d, %0.3f ns)", reason, test_name, cycle, $realtime);
      $fatal(1, "testbench check failed");
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] beat;
    for (int i = 0; i < 8; i++)
      beat[32*i +: 32] = random_word();
    return beat;
  endfunction

  // CASES
  logic [31:0]  case_info [0:4];
  logic [255:0] case_g    [0:4095];
  logic [255:0] case_grid [0:8191];
  logic [255:0] case_pot  [0:8191];
  string case_name = "";
  int case_g_beats = 0;
  int case_grid_beats = 0;

  // The last line of each file is preset, so that a short or missing file is seen.
  localparam logic [255:0] MISSING = {8{32'hDEAD0BAD}};

  function automatic logic short_file(input logic [255:0] last);
    return $isunknown(last) || last == MISSING;
  endfunction

  task automatic read_case(input string name);
    int points;
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 5; i++)
      case_info[i] = 32'hFFFFFFFF;
    $readmemh({folder, "info.hex"}, case_info);
    if (case_info[0] > 7)
      fail({"cannot read ", folder, "info.hex"});
    points = (case_info[0][0] ? 32 : 16) * (case_info[0][1] ? 32 : 16) * (case_info[0][2] ? 32 : 16);
    if (case_info[1] != points / 8 || case_info[2] != points / 4)
      fail({folder, "info.hex does not agree with its size"});
    case_g_beats = points / 8;
    case_grid_beats = points / 4;
    case_g[case_g_beats - 1] = MISSING;
    case_grid[case_grid_beats - 1] = MISSING;
    case_pot[case_grid_beats - 1] = MISSING;
    $readmemh({folder, "g.hex"}, case_g);
    $readmemh({folder, "grid.hex"}, case_grid);
    $readmemh({folder, "pot.hex"}, case_pot);
    if (short_file(case_g[case_g_beats - 1]) || short_file(case_grid[case_grid_beats - 1]) || short_file(case_pot[case_grid_beats - 1]))
      fail({"a file of ", folder, " is short or missing"});
    case_name = name;
  endtask

  // BEAT QUEUES
  typedef struct packed {
    logic [255:0] data;
    logic         influence;  // a G beat
    logic         first;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic         last;
  } expected_t;

  beat_t     grid_queue [$];
  expected_t pot_queue [$];

  int jobs_queued = 0;
  string     job_case   [0:63];
  logic [31:0] job_exp_a [0:63];
  logic [31:0] job_exp_b [0:63];

  task automatic push_influence(input int from = 0);
    beat_t beat;
    for (int i = from; i < case_g_beats; i++) begin
      beat.data = case_g[i];
      beat.influence = 1'b1;
      beat.first = 1'b0;
      beat.last = (i == case_g_beats - 1);
      grid_queue.push_back(beat);
    end
  endtask

  // Pushes only the first few G beats, which keep gin_valid high without completing a load.
  task automatic push_influence_head(input int beats);
    beat_t beat;
    for (int i = 0; i < beats; i++) begin
      beat.data = case_g[i];
      beat.influence = 1'b1;
      beat.first = 1'b0;
      beat.last = 1'b0;
      grid_queue.push_back(beat);
    end
  endtask

  // Zero grids give zero potentials at the case's size.
  task automatic queue_job(input logic zero_grids = 1'b0);
    beat_t beat;
    expected_t expected;
    for (int i = 0; i < case_grid_beats; i++) begin
      beat.data = zero_grids ? '0 : case_grid[i];
      beat.influence = 1'b0;
      beat.first = (i == 0);
      beat.last = (i == case_grid_beats - 1);
      grid_queue.push_back(beat);
      expected.data = zero_grids ? '0 : case_pot[i];
      expected.last = (i == case_grid_beats - 1);
      pot_queue.push_back(expected);
    end
    job_case[jobs_queued] = zero_grids ? "zero" : case_name;
    job_exp_a[jobs_queued] = zero_grids ? zero_grid_exponent() : case_info[3];
    job_exp_b[jobs_queued] = zero_grids ? zero_grid_exponent() : case_info[4];
    jobs_queued++;
  endtask

  // Every stage shifts by one, so zero grids have the exponent of any grid, lx + ly + lz.
  function automatic logic [31:0] zero_grid_exponent();
    return 32'(12 + case_info[0][0] + case_info[0][1] + case_info[0][2]);
  endfunction

  // CORE STATE AS THE BENCH KNOWS IT
  // Each flag is 1 while the design may be in that state, so gin_ready is judged only where it must be low.
  logic enable_maybe = 1'b0;
  logic g_valid_maybe = 1'b0;
  logic g_load_maybe = 1'b0;
  logic job_active = 1'b0;
  logic grid_done = 1'b0;
  logic [31:0] size_now = '0;

  // CORE SIDE MONITOR
  // Outputs are sampled at the falling edge, where they hold the values that the next rising edge acts on.
  int core_reset_edges = 0;
  logic judging = 1'b0;       // core outputs, from the end of the power-up reset
  logic grid_take = 1'b0;
  logic grid_flush = 1'b0;
  logic idle_check = 1'b0;
  logic pout_hold = 1'b0;
  logic [255:0] pout_hold_data = '0;

  int g_beats_taken = 0;
  int g_loads_done = 0;
  int grid_beats_taken = 0;
  int pot_beats_taken = 0;
  int jobs_done = 0;
  int jobs_since_reset = 0;
  int unsigned job_first_cycle = 0;
  real job_first_ns = 0.0;
  int unsigned job_cycles    [0:63];
  int          job_count_at  [0:63];
  real         job_from_ns   [0:63];
  real         job_to_ns     [0:63];

  always @(posedge clk)
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;

  function automatic logic ready_allowed();
    if (job_active)
      return !grid_done;
    return g_load_maybe || (enable_maybe && g_valid_maybe);
  endfunction

  task automatic flush_core();
    grid_queue.delete();
    pot_queue.delete();
    jobs_queued = jobs_done;
    job_active = 1'b0;
    grid_done = 1'b0;
    g_load_maybe = 1'b0;
    g_valid_maybe = 1'b0;
    enable_maybe = 1'b0;
    size_now = '0;
    jobs_since_reset = 0;
    pout_hold = 1'b0;
    grid_flush = 1'b1;
  endtask

  task automatic sample_core();
    beat_t beat;
    expected_t expected;

    if ($isunknown({gin_ready, pout_valid}))
      fail("gin_ready or pout_valid is unknown");
    // A beat can still be taken at each edge up to STREAM_RESET_EDGE, so the model is flushed only after it.
    if (core_reset_edges >= STREAM_RESET_EDGE) begin
      if (gin_ready)
        fail("gin_ready is high after the third clk edge of the core reset");
      if (pout_valid)
        fail("pout_valid is high after the third clk edge of the core reset");
    end
    if (core_reset_edges == STREAM_RESET_EDGE)
      flush_core();

    if (idle_check && !(gin_ready && !pout_valid))
      fail("while idle with G loaded, gin_ready must be high and pout_valid low");

    // grid-in
    if (gin_ready && !ready_allowed())
      fail(job_active ? "gin_ready is high after the last grid beat of the job was accepted"
                      : "gin_ready is high while no load can take data");
    if (gin_valid && gin_ready) begin
      grid_take = 1'b1;
      beat = grid_queue.pop_front();
      if (beat.influence) begin
        g_beats_taken++;
        if (beat.last) begin
          g_load_maybe = 1'b0;
          g_valid_maybe = 1'b1;
          g_loads_done++;
        end
      end else begin
        if (beat.first) begin
          job_active = 1'b1;
          grid_done = 1'b0;
          job_first_cycle = cycle;
          job_first_ns = $realtime;
          grid_beats_taken = 0;
          pot_beats_taken = 0;
        end
        grid_beats_taken++;
        if (beat.last)
          grid_done = 1'b1;
      end
    end else begin
      grid_take = 1'b0;
    end

    // potential-out
    if (pout_hold && core_reset_edges == 0) begin
      if (!pout_valid)
        fail("pout_valid fell before its beat was accepted");
      else if (pout_data !== pout_hold_data)
        fail("pout_data changed while pout_valid was high and pout_ready low");
    end
    if (pout_valid) begin
      if (pot_queue.size() == 0)
        fail("pout_valid is high with no potential-out beat outstanding");
      else if (!grid_done)
        fail("pout_valid is high before the job's last grid beat was accepted");
      else if (pout_ready) begin
        expected = pot_queue.pop_front();
        if (pout_data !== expected.data)
          fail(first_difference(pot_beats_taken, pout_data, expected.data));
        pot_beats_taken++;
        if (expected.last) begin
          jobs_since_reset++;
          job_cycles[jobs_done] = cycle - job_first_cycle + 1;
          job_count_at[jobs_done] = jobs_since_reset;
          job_from_ns[jobs_done] = job_first_ns;
          job_to_ns[jobs_done] = $realtime;
          jobs_done++;
          job_active = 1'b0;
          grid_done = 1'b0;
        end
      end
    end
    pout_hold = pout_valid && !pout_ready && core_reset_edges == 0;
    pout_hold_data = pout_data;
  endtask

  function automatic string first_difference(input int index, input logic [255:0] got, input logic [255:0] expected);
    for (int i = 0; i < 8; i++)
      if (got[32*i +: 32] !== expected[32*i +: 32])
        return $sformatf("potential-out beat %0d of job %0d (%s), point %0d: got %08h, expected %08h",
                         index, jobs_done, job_case[jobs_done], i, got[32*i +: 32], expected[32*i +: 32]);
    return "potential-out beat differs";
  endfunction

  always @(negedge clk) begin
    cycle = cycle + 1;
    if (judging)
      sample_core();
    else
      grid_take = 1'b0;
  end

  // GRID-IN DRIVER
  int grid_gap_percent = 0;
  int grid_long_gap_permille = 0;
  int unsigned grid_gap_until = 0;
  logic grid_feed = 1'b1;

  function automatic logic grid_gap();
    if (cycle < grid_gap_until)
      return 1'b1;
    if (grid_long_gap_permille != 0 && random_below(1000) < grid_long_gap_permille) begin
      grid_gap_until = cycle + 20 + random_below(400);
      return 1'b1;
    end
    return grid_gap_percent != 0 && random_below(100) < grid_gap_percent;
  endfunction

  // Once gin_valid is high it stays high with the same data until the beat is taken, as a tile must.
  always @(posedge clk) begin
    if (grid_flush) begin
      grid_flush = 1'b0;
      gin_valid <= 1'b0;
      gin_data <= random_beat();
    end else if (!gin_valid || grid_take) begin
      if (grid_queue.size() != 0 && grid_feed && !grid_gap()) begin
        gin_valid <= 1'b1;
        gin_data <= grid_queue[0].data;
      end else begin
        gin_valid <= 1'b0;
        gin_data <= random_beat();
      end
    end
  end

  // POTENTIAL-OUT DRIVER
  int pout_stall_percent = 0;
  int pout_long_stall_permille = 0;
  int unsigned pout_stall_until = 0;

  always @(posedge clk) begin
    if (cycle < pout_stall_until) begin
      pout_ready <= 1'b0;
    end else if (pout_long_stall_permille != 0 && random_below(1000) < pout_long_stall_permille) begin
      pout_stall_until = cycle + 100 + random_below(1500);
      pout_ready <= 1'b0;
    end else begin
      pout_ready <= pout_stall_percent == 0 || random_below(100) >= pout_stall_percent;
    end
  end

  // APB SIDE MONITOR
  int apb_reset_edges = 0;

  always @(posedge pclk)
    apb_reset_edges = presetn ? 0 : apb_reset_edges + 1;

  // The register file enters its reset through a synchronizer, so apb_pready is judged from the third edge.
  logic judging_apb = 1'b0;

  always @(negedge pclk) begin
    if (judging_apb) begin
      if ($isunknown({apb_pready, apb_pslverr}))
        fail("apb_pready or apb_pslverr is unknown");
      if (apb_reset_edges >= 3 && apb_pready)
        fail("apb_pready is high while the register file is in reset");
    end
  end

  // APB MASTER
  event apb_setup;
  int unsigned apb_setup_cycle = 0;
  int unsigned apb_done_cycle = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input logic at_once = 1'b0);
    int waits;
    logic ready;
    if (!at_once)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? wdata : random_word();
    apb_setup_cycle = cycle;
    -> apb_setup;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    ready = 1'b0;
    while (!ready) begin
      @(negedge pclk);
      ready = apb_pready === 1'b1;
      rdata = apb_prdata;
      error = apb_pslverr;
      @(posedge pclk);
      waits++;
      if (!ready && waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %0s of 0x%03h not answered in %0d pclk cycles", write ? "write" : "read", address, APB_WAIT_LIMIT));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= random_word() % 2;
    apb_paddr <= random_word();
    apb_pwdata <= random_word();
    apb_done_cycle = cycle;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error, input logic at_once = 1'b0);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error, at_once);
  endtask

  // Reads of mapped registers are never refused.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error, at_once);
    if (error)
      fail($sformatf("read of 0x%03h completed with apb_pslverr", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic poll_status(input logic [7:0] mask, input logic [7:0] value, input string what);
    logic [31:0] status;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      apb_read(ADDR_STATUS, status);
      if ((status[7:0] & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS reads %08h, expected bits %02h of it to be %02h", what, status, mask, value));
  endtask

  // CORE COMMANDS
  task automatic write_ctrl(input logic [31:0] value, output logic error, input logic at_once = 1'b0);
    logic enable_before;
    enable_before = enable_maybe;
    if (value[0])
      enable_maybe = 1'b1;
    apb_write(ADDR_CTRL, value, error, at_once);
    enable_maybe = error ? enable_before : value[0];
  endtask

  task automatic write_size(input logic [31:0] value, output logic error, input logic at_once = 1'b0);
    apb_write(ADDR_SIZE, value, error, at_once);
    if (!error) begin
      g_valid_maybe = 1'b0;
      size_now = value;
    end
  endtask

  task automatic command_load_g(output logic error, input logic at_once = 1'b0);
    g_load_maybe = 1'b1;
    apb_write(ADDR_CMD, 32'h1, error, at_once);
    if (error)
      g_load_maybe = 1'b0;
  endtask

  task automatic expect_taken(input logic error, input string what);
    if (error)
      fail({what, " was refused with apb_pslverr"});
  endtask

  task automatic expect_refused(input logic error, input string what);
    if (!error)
      fail({what, " completed without apb_pslverr"});
  endtask

  // After a reset a core command may be refused until the register file sees the core out of reset.
  task automatic load_g_when_taken(input logic at_once);
    logic error;
    for (int i = 0; i < POLL_LIMIT; i++) begin
      command_load_g(error, at_once && i == 0);
      if (!error)
        return;
    end
    fail("CMD.load_g still refused long after the resets ended");
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_g_load(input int loads, input int limit);
    int unsigned start;
    start = cycle;
    while (g_loads_done < loads) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("influence load of %s not done after %0d cycles: %0d beats taken", case_name, limit, g_beats_taken));
    end
  endtask

  task automatic wait_g_beats(input int beats, input int limit);
    int unsigned start;
    start = cycle;
    while (g_beats_taken < beats) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("only %0d G beats taken after %0d cycles", g_beats_taken, limit));
    end
  endtask

  task automatic wait_job(input int number, input int limit);
    int unsigned start;
    start = cycle;
    while (jobs_done <= number) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("job %0d (%s) not done after %0d cycles: %0d grid beats and %0d potential beats taken",
                       number, job_case[number], limit, grid_beats_taken, pot_beats_taken));
    end
  endtask

  task automatic wait_gin_ready(input int limit, input string what);
    int unsigned start;
    start = cycle;
    while (!gin_ready) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail({"gin_ready did not rise ", what});
    end
  endtask

  task automatic wait_grid_beats(input int beats, input int limit);
    int unsigned start;
    start = cycle;
    while (!job_active || grid_beats_taken < beats) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("only %0d grid beats taken after %0d cycles", grid_beats_taken, limit));
    end
  endtask

  task automatic wait_pot_beats(input int beats, input int limit);
    int unsigned start;
    start = cycle;
    while (!job_active || pot_beats_taken < beats) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("only %0d potential beats taken after %0d cycles", pot_beats_taken, limit));
    end
  endtask

  // RESULTS
  // Status crosses with a lag, so the registers are read until they agree or the poll limit is reached.
  task automatic check_results(input int number, input logic [7:0] status_mask, input logic [7:0] status_value);
    logic [31:0] jobs, status, cycles, exp_a, exp_b;
    for (int i = 0; i < POLL_LIMIT / 4; i++) begin
      apb_read(ADDR_JOBS, jobs);
      apb_read(ADDR_STATUS, status);
      apb_read(ADDR_CYCLES, cycles);
      apb_read(ADDR_EXP_A, exp_a);
      apb_read(ADDR_EXP_B, exp_b);
      if (jobs == job_count_at[number] && cycles == job_cycles[number] && exp_a == job_exp_a[number]
          && exp_b == job_exp_b[number] && (status[7:0] & status_mask) == status_value)
        return;
    end
    fail($sformatf("job %0d (%s): JOBS %0d CYCLES %0d EXP_A %0d EXP_B %0d STATUS %08h, expected %0d %0d %0d %0d and bits %02h = %02h",
                   number, job_case[number], jobs, cycles, $signed(exp_a), $signed(exp_b), status,
                   job_count_at[number], job_cycles[number], $signed(job_exp_a[number]), $signed(job_exp_b[number]),
                   status_mask, status_value));
  endtask

  localparam logic [7:0] STATUS_ALL = 8'hFF;
  localparam logic [7:0] STATUS_DONE = STATUS_G_VALID | STATUS_ENABLED;

  // COMMON SEQUENCES
  task automatic power_up();
    logic [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #(0.3 * pclk_period_ns);
        presetn = 1'b1;
        judging_apb = 1'b1;
        apb_read(ADDR_STATUS, data, 1'b1);
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.4 * clk_period_ns);
        rst_n = 1'b1;
        judging = 1'b1;
      end
    join
    poll_status(STATUS_ALL, 8'h00, "after power-up");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after power-up");
    expect_read(ADDR_SIZE, 32'h0, "SIZE after power-up");
    expect_read(ADDR_CMD, 32'h0, "CMD after power-up");
    expect_read(ADDR_EXP_A, 32'h0, "EXP_A after power-up");
    expect_read(ADDR_EXP_B, 32'h0, "EXP_B after power-up");
    expect_read(ADDR_CYCLES, 32'h0, "CYCLES after power-up");
    expect_read(ADDR_JOBS, 32'h0, "JOBS after power-up");
  endtask

  task automatic set_size();
    logic error;
    write_size(case_info[0], error);
    expect_taken(error, "SIZE write while idle");
    expect_read(ADDR_SIZE, case_info[0], "SIZE after its write");
  endtask

  task automatic load_influence();
    logic error;
    push_influence();
    command_load_g(error);
    expect_taken(error, "CMD.load_g while idle");
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    poll_status(STATUS_G_LOADING | STATUS_G_VALID | STATUS_BUSY, STATUS_G_VALID, "after the influence load");
  endtask

  task automatic enable();
    logic error;
    write_ctrl(32'h1, error);
    expect_taken(error, "CTRL.enable while idle");
  endtask

  function automatic int job_limit();
    return 3 * case_grid_beats * 14 + 20000;
  endfunction

  task automatic run_job(input logic [7:0] status_mask = STATUS_ALL, input logic [7:0] status_value = STATUS_DONE);
    int number;
    number = jobs_queued;
    queue_job();
    wait_job(number, job_limit());
    check_results(number, status_mask, status_value);
    $display("job %0d (%s): %0d cycles", number, job_case[number], job_cycles[number]);
  endtask

  // RESETS
  // Each reset pin changes at a random phase of its own clock, because it is asynchronous.
  task automatic assert_core_reset();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 1'b0;
    while (core_reset_edges < STREAM_RESET_EDGE)
      @(posedge clk);
    @(negedge clk);
    @(posedge clk);
  endtask

  task automatic release_core_reset(input int edges);
    while (core_reset_edges < edges)
      @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    @(posedge pclk);
    #(pclk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    presetn = 1'b0;
  endtask

  task automatic release_apb_reset();
    while (apb_reset_edges < APB_RESET_CYCLES)
      @(posedge pclk);
    #(pclk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    presetn = 1'b1;
  endtask

  // Both pins fall at one instant and each rises after its own minimum length.
  task automatic pulse_both_resets();
    @(posedge clk);
    #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      release_apb_reset();
      release_core_reset(CORE_RESET_CYCLES);
    join
  endtask

  task automatic check_core_reset_values(input string what);
    poll_status(STATUS_ALL, 8'h00, what);
    expect_read(ADDR_CTRL, 32'h0, {"CTRL ", what});
    expect_read(ADDR_SIZE, 32'h0, {"SIZE ", what});
    expect_read(ADDR_JOBS, 32'h0, {"JOBS ", what});
  endtask

  // TESTS
  task automatic test_workload();
    read_case("w323216");
    power_up();
    set_size();
    load_influence();
    enable();
    pout_stall_percent = 0;
    queue_job();
    wait_job(0, 2 * PAIR_CYCLES_MAX);
    $display("FIGURE pair_cycles %0d", job_cycles[0]);
    $display("FIGURE workload_from_ns %0.3f", job_from_ns[0]);
    $display("FIGURE workload_to_ns %0.3f", job_to_ns[0]);
    if (job_cycles[0] > PAIR_CYCLES_MAX)
      fail($sformatf("the pair took %0d cycles, over %0d", job_cycles[0], PAIR_CYCLES_MAX));
    if (job_cycles[0] != PAIR_CYCLES_EXACT)
      fail($sformatf("the pair took %0d cycles, not the schedule's %0d", job_cycles[0], PAIR_CYCLES_EXACT));
    check_results(0, STATUS_ALL, STATUS_DONE);
  endtask

  // A size change while enabled leaves G invalid, so the held beats must wait until G is reloaded.
  task automatic change_size_and_run(input string name);
    logic error;
    read_case(name);
    write_size(case_info[0], error);
    expect_taken(error, "SIZE change while idle");
    poll_status(STATUS_G_VALID | STATUS_ENABLED | STATUS_BUSY, STATUS_ENABLED, "after a size change");
    push_influence();
    queue_job();
    wait_cycles(300);
    command_load_g(error);
    expect_taken(error, "CMD.load_g after a size change");
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    wait_job(jobs_queued - 1, job_limit());
    check_results(jobs_queued - 1, STATUS_ALL, STATUS_DONE);
    $display("job %0d (%s): %0d cycles", jobs_queued - 1, name, job_cycles[jobs_queued - 1]);
  endtask

  task automatic test_sizes();
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();
    run_job();
    change_size_and_run("m163216");
    change_size_and_run("m321632");
  endtask

  task automatic test_two_jobs();
    logic error;
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();
    queue_job();
    read_case("s161616b");
    queue_job();
    wait_job(0, job_limit());
    check_results(0, STATUS_ALL & ~STATUS_BUSY, STATUS_DONE);
    $display("job 0 (s161616): %0d cycles", job_cycles[0]);
    wait_job(1, job_limit());
    check_results(1, STATUS_ALL, STATUS_DONE);
    $display("job 1 (s161616b): %0d cycles", job_cycles[1]);

    // enable cleared between jobs
    write_ctrl(32'h0, error);
    expect_taken(error, "CTRL.enable cleared between jobs");
    poll_status(STATUS_ALL, STATUS_G_VALID, "with enable cleared");
    read_case("s161616");
    queue_job();
    wait_cycles(400);
    enable();
    wait_job(2, job_limit());
    check_results(2, STATUS_ALL, STATUS_DONE);
  endtask

  task automatic test_fullscale();
    logic error;
    power_up();
    read_case("fullscale");
    set_size();
    load_influence();
    enable();
    run_job();
    write_ctrl(32'h0, error);
    expect_taken(error, "CTRL.enable cleared between jobs");
    read_case("asym");
    set_size();
    load_influence();
    enable();
    run_job();
  endtask

  // Commands that a job or an influence load must refuse, with no effect.
  task automatic refused_commands(input string when);
    logic error;
    logic [31:0] size_before;
    size_before = size_now;
    write_ctrl(32'h0, error);
    expect_refused(error, {"CTRL write ", when});
    write_size(size_before ^ 32'h7, error);
    expect_refused(error, {"SIZE write ", when});
    apb_write(ADDR_CMD, 32'h1, error);
    expect_refused(error, {"CMD.load_g ", when});
    expect_read(ADDR_CTRL, 32'h1, {"CTRL after refused writes ", when});
    expect_read(ADDR_SIZE, size_before, {"SIZE after refused writes ", when});
  endtask

  task automatic unmapped_accesses();
    logic error;
    logic [31:0] data;
    apb_access(1'b0, 12'h020, '0, data, error);
    expect_refused(error, "read of unmapped 0x020");
    apb_access(1'b0, 12'hFFC, '0, data, error);
    expect_refused(error, "read of unmapped 0xFFC");
    apb_access(1'b0, 12'h006, '0, data, error);
    expect_refused(error, "read of unaligned 0x006");
    apb_access(1'b1, 12'h024, 32'hFFFFFFFF, data, error);
    expect_refused(error, "write of unmapped 0x024");
    apb_access(1'b1, 12'h001, 32'h1, data, error);
    expect_refused(error, "write of unaligned 0x001");
    apb_write(ADDR_STATUS, 32'hFFFFFFFF, error);
    expect_taken(error, "write of read-only STATUS");
    apb_write(ADDR_JOBS, 32'h1234, error);
    expect_taken(error, "write of read-only JOBS");
    expect_read(ADDR_CMD, 32'h0, "CMD");
  endtask

  // A CTRL write is swept across the first grid beat. The write is either taken before the beat, and then
  // no job starts until enable is set again, or refused because the beat started the job.
  task automatic sweep_command_against_first_beat();
    logic error;
    int unsigned fall_cycle;
    int fall_offset;
    int taken;
    int refused;

    grid_feed = 1'b0;
    wait_gin_ready(2000, "for a job with G loaded and enable set");
    fall_cycle = 0;
    fork
      write_ctrl(32'h0, error);
      begin
        @(apb_setup);
        while (gin_ready && cycle < apb_setup_cycle + 2000)
          @(posedge clk);
        fall_cycle = cycle;
      end
    join
    expect_taken(error, "CTRL.enable cleared while idle");
    fall_offset = fall_cycle - apb_setup_cycle;
    enable();

    taken = 0;
    refused = 0;
    for (int offset = fall_offset - 6; offset <= fall_offset + 1; offset++) begin
      wait_gin_ready(2000, "for a job with G loaded and enable set");
      grid_feed = 1'b0;
      queue_job();
      fork
        write_ctrl(32'h0, error);
        begin
          @(apb_setup);
          while (cycle < apb_setup_cycle + offset)
            @(posedge clk);
          grid_feed = 1'b1;
        end
      join
      if (!error) begin
        taken++;
        if (job_active)
          fail("CTRL write taken although the first grid beat was accepted before it completed");
        wait_cycles(60);
        enable();
      end else begin
        refused++;
        if (!job_active)
          fail("CTRL write refused with no job active");
        expect_read(ADDR_CTRL, 32'h1, "CTRL after a write refused at the job's start");
      end
      wait_job(jobs_queued - 1, job_limit());
      check_results(jobs_queued - 1, STATUS_ALL, STATUS_DONE);
    end
    $display("command against first beat: %0d taken, %0d refused", taken, refused);
    if (taken == 0 || refused == 0)
      fail("the sweep of a command against the first beat did not cross the command's arrival");
  endtask

  task automatic test_stalls();
    logic error;
    int unsigned start;
    power_up();
    read_case("s161616");
    set_size();
    unmapped_accesses();

    // influence load with gaps, refused commands in a long gap
    grid_gap_percent = 25;
    grid_long_gap_permille = 4;
    push_influence();
    command_load_g(error);
    expect_taken(error, "CMD.load_g while idle");
    wait_cycles(100);
    grid_gap_until = cycle + 1500;
    poll_status(STATUS_G_LOADING | STATUS_BUSY, STATUS_G_LOADING, "during the influence load");
    write_ctrl(32'h1, error);
    expect_refused(error, "CTRL write during the influence load");
    apb_write(ADDR_CMD, 32'h1, error);
    expect_refused(error, "CMD.load_g during the influence load");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a write refused during the influence load");
    wait_g_load(1, 20 * case_g_beats);
    poll_status(STATUS_ALL, STATUS_G_VALID, "after the influence load");
    enable();

    // a command against the first grid beat
    grid_gap_percent = 0;
    grid_long_gap_permille = 0;
    sweep_command_against_first_beat();

    // a job with gaps and stalls, and APB traffic throughout
    grid_feed = 1'b1;
    grid_gap_percent = 30;
    grid_long_gap_permille = 3;
    pout_stall_percent = 40;
    pout_long_stall_permille = 2;
    read_case("s161616b");
    queue_job();
    start = cycle;
    while (!grid_done) begin
      random_reads();
      if (cycle - start > job_limit())
        fail($sformatf("only %0d grid beats taken with gaps after %0d cycles", grid_beats_taken, job_limit()));
    end
    refused_commands("just after the last grid beat");
    wait_pot_beats(40, job_limit());
    pout_stall_until = cycle + 2500;
    poll_status(STATUS_ALL, STATUS_BUSY | STATUS_DONE, "in a long potential-out stall");
    refused_commands("during a potential-out stall");
    unmapped_accesses();
    while (jobs_done < jobs_queued) begin
      random_reads();
      if (cycle - start > 3 * job_limit())
        fail($sformatf("job not done with stalls after %0d cycles: %0d potential beats taken", 3 * job_limit(), pot_beats_taken));
    end
    check_results(jobs_queued - 1, STATUS_ALL, STATUS_DONE);

    // pout_valid must rise while pout_ready is held low
    grid_gap_percent = 0;
    pout_stall_percent = 0;
    pout_long_stall_permille = 0;
    read_case("s161616");
    queue_job();
    wait_grid_beats(case_grid_beats, job_limit());
    pout_stall_until = cycle + 1000000;
    while (!pout_valid) begin
      @(posedge clk);
      if (cycle > job_first_cycle + job_limit())
        fail("pout_valid waits for pout_ready");
    end
    wait_cycles(200);
    pout_stall_until = cycle;
    wait_job(jobs_queued - 1, job_limit());
    check_results(jobs_queued - 1, STATUS_ALL, STATUS_DONE);
  endtask

  task automatic random_reads();
    logic [31:0] data;
    logic [11:0] address;
    logic active_before;
    active_before = job_active && cycle > job_first_cycle + 200;
    wait_cycles(random_below(60));
    address = 12'(4 * random_below(8));
    apb_read(address, data);
    if (address == ADDR_STATUS && active_before && job_active && (data[4:0] & ~STATUS_BUSY) != STATUS_DONE)
      fail($sformatf("STATUS reads %08h during a job", data));
    if (address == ADDR_STATUS && active_before && job_active && !data[1])
      fail($sformatf("STATUS.busy is low during a job (%08h)", data));
    if (address == ADDR_CTRL && data != 32'h1)
      fail($sformatf("CTRL reads %08h during a job", data));
  endtask

  // Core reset alone, in mid-load at the minimum length and in mid-unload at a longer one.
  task automatic test_reset_core();
    logic error;
    logic [31:0] data;
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();
    queue_job();
    wait_grid_beats(300, job_limit());
    assert_core_reset();
    push_influence();
    release_core_reset(CORE_RESET_CYCLES);
    apb_read(ADDR_STATUS, data, 1'b1);
    load_g_when_taken(1'b0);

    // again in mid influence load
    wait_g_beats(g_beats_taken + 200, 4 * case_g_beats + 2000);
    assert_core_reset();
    push_influence();
    release_core_reset(CORE_RESET_CYCLES);
    load_g_when_taken(1'b1);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    poll_status(STATUS_ALL, STATUS_G_VALID, "after the influence load that followed a core reset");
    expect_read(ADDR_CTRL, 32'h0, "CTRL after a core reset");
    expect_read(ADDR_SIZE, 32'h0, "SIZE after a core reset");
    expect_read(ADDR_JOBS, 32'h0, "JOBS after a core reset");
    enable();
    run_job();

    read_case("s161616b");
    queue_job();
    wait_pot_beats(200, job_limit());
    assert_core_reset();
    poll_status(STATUS_CORE_RESET, STATUS_CORE_RESET, "during a core reset");
    expect_read(ADDR_CTRL, 32'h0, "CTRL during a core reset");
    expect_read(ADDR_SIZE, 32'h0, "SIZE during a core reset");
    command_load_g(error);
    expect_refused(error, "CMD.load_g during a core reset");
    write_ctrl(32'h1, error);
    expect_refused(error, "CTRL write during a core reset");
    read_case("s161616");
    push_influence();
    release_core_reset(CORE_RESET_CYCLES);
    load_g_when_taken(1'b1);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    check_core_reset_values_after_load("after a long core reset");
    enable();
    run_job();
  endtask

  task automatic check_core_reset_values_after_load(input string what);
    poll_status(STATUS_ALL, STATUS_G_VALID, what);
    expect_read(ADDR_CTRL, 32'h0, {"CTRL ", what});
    expect_read(ADDR_SIZE, 32'h0, {"SIZE ", what});
    expect_read(ADDR_JOBS, 32'h0, {"JOBS ", what});
  endtask

  // APB reset alone: the job goes on, and the settings command is taken once the core is idle.
  task automatic test_reset_apb();
    logic error;
    logic [31:0] data;
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();

    queue_job();
    wait_grid_beats(300, job_limit());
    assert_apb_reset();
    release_apb_reset();
    apb_read(ADDR_CTRL, data, 1'b1);
    if (data != 32'h0)
      fail($sformatf("CTRL reads %08h in the first access after an APB reset", data));
    expect_read(ADDR_SIZE, 32'h0, "SIZE after an APB reset");
    write_ctrl(32'h1, error);
    expect_refused(error, "CTRL write during a job after an APB reset");
    enable_maybe = 1'b1;
    wait_job(0, job_limit());
    check_results(0, STATUS_CORE_RESET | STATUS_BUSY | STATUS_G_LOADING, 8'h00);
    poll_status(STATUS_ENABLED | STATUS_G_VALID | STATUS_BUSY, 8'h00, "after the settings command");
    enable_maybe = 1'b0;
    expect_read(ADDR_CTRL, 32'h0, "CTRL after the settings command");
    expect_read(ADDR_SIZE, 32'h0, "SIZE after the settings command");

    // in mid influence load, which the settings command waits for and then invalidates
    load_g_when_taken(1'b0);
    push_influence();
    wait_g_beats(g_beats_taken + 200, 4 * case_g_beats + 2000);
    assert_apb_reset();
    release_apb_reset();
    apb_read(ADDR_STATUS, data, 1'b1);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    poll_status(STATUS_ENABLED | STATUS_G_VALID | STATUS_G_LOADING | STATUS_BUSY, 8'h00, "after the settings command that followed an influence load");
    load_g_when_taken(1'b0);
    push_influence();
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    enable();

    read_case("s161616b");
    queue_job();
    wait_pot_beats(300, job_limit());
    assert_apb_reset();
    release_apb_reset();
    write_ctrl(32'h1, error, 1'b1);
    expect_refused(error, "CTRL write in the first access after an APB reset during a job");
    enable_maybe = 1'b1;
    wait_job(1, job_limit());
    check_results(1, STATUS_CORE_RESET | STATUS_BUSY | STATUS_G_LOADING, 8'h00);
    poll_status(STATUS_ENABLED | STATUS_G_VALID | STATUS_BUSY, 8'h00, "after the second settings command");
    enable_maybe = 1'b0;
    read_case("s161616");
    push_influence();
    load_g_when_taken(1'b0);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    enable();
    run_job();
  endtask

  // Both resets together in mid-unload, then the core reset alone while idle.
  task automatic test_reset_both();
    logic [31:0] data;
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();
    queue_job();
    wait_pot_beats(150, job_limit());
    pulse_both_resets();
    push_influence();
    apb_read(ADDR_STATUS, data, 1'b1);
    load_g_when_taken(1'b0);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    check_core_reset_values_after_load("after both resets");
    enable();
    run_job();

    assert_core_reset();
    push_influence_head(4);
    release_core_reset(CORE_RESET_CYCLES);
    check_core_reset_values("after a core reset while idle");
    push_influence(4);
    load_g_when_taken(1'b0);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    enable();
    run_job();
  endtask

  // A core reset in each core cycle of a load_g command's crossing, until the command completes before the reset.
  task automatic test_reset_sweep();
    logic error;
    int unsigned reset_cycle;
    int late;
    int offset;
    logic [31:0] data;
    power_up();
    read_case("s161616");
    late = 0;
    offset = 0;
    push_influence_head(8);
    while (late < 2) begin
      if (offset > 400)
        fail("the reset sweep found no end to the command's crossing");
      reset_cycle = 0;
      fork
        command_load_g(error);
        begin
          @(apb_setup);
          while (cycle < apb_setup_cycle + offset)
            @(posedge clk);
          #(clk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
          rst_n = 1'b0;
          reset_cycle = cycle;
          while (core_reset_edges < STREAM_RESET_EDGE)
            @(posedge clk);
          @(negedge clk);
          @(posedge clk);
          push_influence_head(8);
          release_core_reset(CORE_RESET_CYCLES);
        end
      join
      if (apb_done_cycle < reset_cycle) begin
        late++;
        if (error)
          fail($sformatf("load_g refused before the core reset (offset %0d)", offset));
      end else if (offset <= 2 && !error) begin
        fail($sformatf("load_g taken although the core reset came %0d cycles after the request started", offset));
      end
      poll_status(STATUS_ALL, 8'h00, $sformatf("after a core reset at offset %0d of a load_g crossing", offset));
      wait_cycles(30);
      expect_read(ADDR_CTRL, 32'h0, "CTRL after the swept reset");
      offset++;
    end
    $display("reset sweep: %0d offsets", offset);
    set_size();
    push_influence(8);
    load_g_when_taken(1'b0);
    wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
    enable();
    run_job();
  endtask

  task automatic test_idle();
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    enable();
    wait_gin_ready(2000, "for a job with G loaded and enable set");
    wait_cycles(2);
    idle_check = 1'b1;
    $display("FIGURE idle_from_ns %0.3f", $realtime);
    wait_cycles(4000);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    idle_check = 1'b0;
  endtask

  // For the four-state simulator: no control output may be unknown after reset, nor across resets while idle.
  task automatic test_xcheck();
    logic error;
    logic [31:0] data;
    power_up();
    read_case("s161616");
    set_size();
    load_influence();
    wait_cycles(100);
    assert_core_reset();
    release_core_reset(CORE_RESET_CYCLES);
    check_core_reset_values("after a core reset while idle");
    assert_apb_reset();
    release_apb_reset();
    apb_read(ADDR_STATUS, data, 1'b1);
    poll_status(STATUS_ALL, 8'h00, "after an APB reset while idle");
    pulse_both_resets();
    apb_read(ADDR_STATUS, data, 1'b1);
    check_core_reset_values("after both resets while idle");
    wait_cycles(100);
  endtask

  // STATUS AT A JOB'S END
  // The status word crosses in a handshake that repeats every six pclk cycles, and a job's end that
  // meets it in one clk cycle of that period can be reported by a word that mixes two jobs. Each job's
  // last potential-out beat is held to place its end in the period. The first job's end is the
  // reference, and each later end halves the part of the period that holds the phase at which the word
  // showing busy clear moves on to the next handshake.
  localparam int STATUS_ROUND_PCLK = 6;   // pclk cycles of one status handshake
  localparam int STATUS_END_JOBS   = 12;   // most jobs of the search
  localparam int LAST_BEAT_HOLD    = 100;  // longest hold, in clk cycles

  logic status_polling = 1'b0;
  int   status_jobs_read = 0;
  real  busy_clear_ns [0:63];  // issue of the first STATUS read showing busy clear after the job
  int   last_beat_held [0:63];

  // Reads back to back: STATUS, and once it shows busy clear after a job, JOBS, CYCLES, EXP_A and EXP_B.
  task automatic poll_job_ends();
    logic [31:0] status, jobs, cycles, exp_a, exp_b;
    logic ended;
    real issued;
    int number;
    apb_read(ADDR_STATUS, status);
    while (status_polling) begin
      ended = jobs_done > status_jobs_read;
      issued = $realtime;
      apb_read(ADDR_STATUS, status, 1'b1);
      if (!ended || status[1])
        continue;
      apb_read(ADDR_JOBS, jobs, 1'b1);
      apb_read(ADDR_CYCLES, cycles, 1'b1);
      apb_read(ADDR_EXP_A, exp_a, 1'b1);
      apb_read(ADDR_EXP_B, exp_b, 1'b1);
      number = status_jobs_read;
      if (jobs != job_count_at[number] || cycles != job_cycles[number] || exp_a != job_exp_a[number] || exp_b != job_exp_b[number])
        fail($sformatf("job %0d (%s), last beat held %0d cycles: STATUS %08h, then JOBS %0d CYCLES %0d EXP_A %0d EXP_B %0d, expected %0d %0d %0d %0d",
                       number, job_case[number], last_beat_held[number], status, jobs, cycles, $signed(exp_a), $signed(exp_b),
                       job_count_at[number], job_cycles[number], $signed(job_exp_a[number]), $signed(job_exp_b[number])));
      busy_clear_ns[number] = issued;
      status_jobs_read++;
    end
  endtask

  function automatic real status_phase(input real time_ns, input real from_ns);
    real period;
    period = STATUS_ROUND_PCLK * pclk_period_ns;
    return (time_ns - from_ns) - period * $floor((time_ns - from_ns) / period);
  endfunction

  // Holds the job's last potential-out beat so that it is accepted at the clk edge whose phase lies
  // inside (low, high) and nearest its middle.
  task automatic hold_last_beat(input real from_ns, input real low, input real high, output int hold);
    int unsigned taken;
    real middle, phase, distance, best;

    // Checked just after the monitor's sample, so that the hold reaches the driver at the next rising edge
    while (pot_queue.size() != 1) begin
      @(negedge clk);
      #0.01;
    end
    taken = cycle;

    middle = (low + high) / 2.0;
    hold = -1;
    best = 0.0;
    for (int h = 0; h <= LAST_BEAT_HOLD; h++) begin
      phase = status_phase((taken + 1 + h) * clk_period_ns, from_ns);
      distance = phase > middle ? phase - middle : middle - phase;
      if (phase > low && phase < high && (hold < 0 || distance < best)) begin
        hold = h;
        best = distance;
      end
    end
    if (hold < 0)
      hold = 0;
    pout_stall_until = taken + hold;
  endtask

  task automatic test_status_end();
    real period, low, high, phase, delay, reference_delay;
    int first, number, hold;
    string holds;
    period = STATUS_ROUND_PCLK * pclk_period_ns;
    power_up();
    read_case("fullscale");
    set_size();
    load_influence();
    enable();
    pout_stall_percent = 0;
    pout_long_stall_permille = 0;
    first = jobs_done;
    status_jobs_read = jobs_done;
    status_polling = 1'b1;
    low = 0.0;
    high = period;
    holds = "";
    fork
      poll_job_ends();
      begin
        for (int k = 0; k < STATUS_END_JOBS && high - low > clk_period_ns; k++) begin
          number = jobs_queued;
          queue_job(k % 2 == 0);
          hold_last_beat(k == 0 ? 0.0 : job_to_ns[first], low, high, hold);
          last_beat_held[number] = hold;
          holds = {holds, $sformatf(" %0d", hold)};
          while (status_jobs_read <= number) begin
            @(posedge clk);
            if (cycle > job_first_cycle + job_limit())
              fail($sformatf("job %0d (%s) not ended, or STATUS not showing busy clear, %0d cycles after its start",
                             number, job_case[number], job_limit()));
          end

          // The word that shows the job's end comes one handshake later when the end is past the phase
          // at which a handshake takes it.
          delay = busy_clear_ns[number] - job_to_ns[number];
          if (k == 0) begin
            reference_delay = delay;
          end else begin
            phase = status_phase(job_to_ns[number], job_to_ns[first]);
            if (delay - (reference_delay - phase) > period / 2.0)
              high = phase;
            else
              low = phase;
          end
        end
        status_polling = 1'b0;
      end
    join
    $display("status end: %0d jobs, last beat held%s cycles, handshake phase between %0.3f and %0.3f ns",
             jobs_done - first, holds, low, high);
  endtask

  // RESET ORDER
  // Both resets together with rst_n released first. The register file then sees the core out of reset
  // before its own reset ends, so no settings command is owed and a core command must be taken at once.
  task automatic test_reset_order();
    int later [0:3] = '{4, 23, 9, 16};  // pclk cycles from rst_n rising to presetn rising
    logic error;
    logic [31:0] data;
    string what;
    power_up();
    read_case("s161616");
    for (int i = 0; i < 4; i++) begin
      @(posedge pclk);
      #(pclk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
      rst_n = 1'b0;
      presetn = 1'b0;
      release_core_reset(CORE_RESET_CYCLES);
      repeat (later[i]) @(posedge pclk);
      #(pclk_period_ns * (0.1 + 0.8 * random_below(1000) / 1000.0));
      presetn = 1'b1;
      what = $sformatf("in the first access after presetn rose %0d pclk cycles after rst_n", later[i]);
      if (i >= 2) begin
        apb_read(ADDR_STATUS, data, 1'b1);
        what = $sformatf("after a STATUS read of %08h, presetn having risen %0d pclk cycles after rst_n", data, later[i]);
      end
      if (i % 2 == 0) begin
        write_size(32'h5, error, 1'b1);
        expect_taken(error, {"SIZE write ", what});
        expect_read(ADDR_SIZE, 32'h5, {"SIZE after its write ", what});
      end else begin
        write_ctrl(32'h1, error, 1'b1);
        expect_taken(error, {"CTRL write ", what});
        expect_read(ADDR_CTRL, 32'h1, {"CTRL after its write ", what});
      end
    end
  endtask

  // STREAM OUTPUTS IN A CORE RESET
  // rst_n falls between two clk edges. gin_ready and pout_valid may change only at a clk edge, keep their
  // values at the first two edges of the reset and are low from the third.
  task automatic stream_reset(input real fraction, input string what);
    logic [1:0] held, now;
    real edge_ns;
    @(posedge clk);
    edge_ns = $realtime;
    #0.001;
    held = {gin_ready, pout_valid};
    #(clk_period_ns * fraction - 0.001);
    rst_n = 1'b0;
    #0.001;
    now = {gin_ready, pout_valid};
    if (now !== held)
      fail($sformatf("%s: gin_ready and pout_valid went from %b to %b as rst_n fell, %0.3f ns after a clk edge",
                     what, held, now, clk_period_ns * fraction));
    for (int k = 1; k <= STREAM_RESET_EDGE; k++) begin
      #(edge_ns + k * clk_period_ns - 0.005 - $realtime);
      now = {gin_ready, pout_valid};
      if (now !== held)
        fail($sformatf("%s: gin_ready and pout_valid went from %b to %b between clk edges %0d and %0d of the core reset",
                       what, held, now, k - 1, k));
      @(posedge clk);
      #0.001;
      now = {gin_ready, pout_valid};
      if (k < STREAM_RESET_EDGE && now !== held)
        fail($sformatf("%s: gin_ready and pout_valid went from %b to %b at clk edge %0d of the core reset",
                       what, held, now, k));
      if (k == STREAM_RESET_EDGE && now !== 2'b00)
        fail($sformatf("%s: gin_ready and pout_valid read %b after clk edge %0d of the core reset", what, now, k));
    end
    release_core_reset(CORE_RESET_CYCLES);
  endtask

  task automatic test_reset_stream();
    real fractions [0:2] = '{0.05, 0.5, 0.95};
    power_up();
    read_case("s161616");
    set_size();

    // idle with gin_ready high
    for (int i = 0; i < 3; i++) begin
      push_influence();
      load_g_when_taken(1'b0);
      wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
      enable();
      wait_gin_ready(2000, "for a job with G loaded and enable set");
      stream_reset(fractions[i], "idle and ready");
    end

    // A stall first fills the potential-out FIFO, so that pout_valid stays high through the reset's first edges.
    for (int i = 0; i < 2; i++) begin
      push_influence();
      load_g_when_taken(1'b0);
      wait_g_load(g_loads_done + 1, 4 * case_g_beats + 2000);
      enable();
      queue_job();
      wait_pot_beats(300, job_limit());
      pout_stall_until = cycle + 60;
      wait_cycles(64);
      if (!(pout_valid && pout_ready))
        fail("pout_valid and pout_ready are not both high in mid-unload after a stall");
      stream_reset(fractions[2 - 2 * i], "in mid-unload");
    end
  endtask

  // MAIN
  int seed = 1;
  string tests = "";  // one test, or several separated by commas that run one after another

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "two_jobs": test_two_jobs();
      "fullscale": test_fullscale();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "idle": test_idle();
      "xcheck": test_xcheck();
      "status_end": test_status_end();
      "reset_order": test_reset_order();
      "reset_stream": test_reset_stream();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  initial begin : main
    int from;
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    if (random_state == 0)
      random_state = 32'h1;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.3f ns", tests, seed, clk_period_ns, pclk_period_ns);
    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i < tests.len() && tests[i] != ",")
        continue;
      test_name = tests.substr(from, i - 1);
      from = i + 1;
      run_test();
    end
    wait_cycles(20);
    pass();
  end

  // WATCHDOG
  int watchdog_cycles = 300000;

  initial begin : watchdog
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 300000;
  end

  always @(posedge clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: no verdict after %0d core cycles", watchdog_cycles));

endmodule
