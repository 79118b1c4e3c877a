// Job sequencer driving the eight slices in lockstep.
module pme_seq (
  input  wire        clk,
  input  wire        reset,

  // core commands
  input  wire        command_pending,
  input  wire [1:0]  command_target,
  input  wire [2:0]  command_value,
  output wire        command_answer,
  output wire        command_taken,

  // grid-in
  input  wire        job_start,
  output reg         job_open,
  output reg         gload_start,
  output reg  [2:0]  size,

  // slices
  output reg  [15:0] seq_cmd,
  output reg  [7:0]  seq_cmd_valid,
  input  wire [7:0]  seq_done,
  output reg  [7:0]  seq_clk_en,

  // crossbar and potential-out
  output reg         xbar_enable,
  output reg         xbar_clear,
  output reg         pout_enable,
  input  wire        output_last,

  output wire [59:0] status_word
);

  // Slice command operations
  localparam [3:0] OP_LOAD      = 4'd1;
  localparam [3:0] OP_GLOAD     = 4'd2;
  localparam [3:0] OP_STAGE     = 4'd3;
  localparam [3:0] OP_TRANSPOSE = 4'd4;
  localparam [3:0] OP_SPECTRAL1 = 4'd5;
  localparam [3:0] OP_SPECTRAL3 = 4'd7;
  localparam [3:0] OP_UNLOAD    = 4'd8;

  localparam [1:0] AXIS_X = 2'd0;
  localparam [1:0] AXIS_Y = 2'd1;
  localparam [1:0] AXIS_Z = 2'd2;

  // Phases, also reported in STATUS
  localparam [3:0] PHASE_IDLE              = 4'd0;
  localparam [3:0] PHASE_GLOAD             = 4'd1;
  localparam [3:0] PHASE_GSETTLE           = 4'd2;
  localparam [3:0] PHASE_LOAD              = 4'd3;
  localparam [3:0] PHASE_FORWARD_XY        = 4'd4;
  localparam [3:0] PHASE_FORWARD_TRANSPOSE = 4'd5;
  localparam [3:0] PHASE_FORWARD_Z         = 4'd6;
  localparam [3:0] PHASE_SPECTRAL          = 4'd7;
  localparam [3:0] PHASE_INVERSE_Z         = 4'd8;
  localparam [3:0] PHASE_INVERSE_TRANSPOSE = 4'd9;
  localparam [3:0] PHASE_INVERSE_XY        = 4'd10;
  localparam [3:0] PHASE_UNLOAD            = 4'd11;
  localparam [3:0] PHASE_FLUSH             = 4'd12;

  localparam [1:0] TARGET_CTRL     = 2'd0;
  localparam [1:0] TARGET_SIZE     = 2'd1;
  localparam [1:0] TARGET_CMD      = 2'd2;
  localparam [1:0] TARGET_SETTINGS = 2'd3;

  // The slices get their clock enable two cycles before the first command.
  localparam [3:0] WAKE_CYCLES = 4'd1;

  // G words are still being written when the slices report the last G beat, so their clocks run
  // this much longer.
  localparam [3:0] SETTLE_CYCLES = 4'd15;

  // A core command is decided only once a grid beat accepted just before gin_ready fell would have been
  // seen. gin_ready falls three registers after job_open, and the beat's start reaches the decision two
  // registers later; the hold runs one cycle beyond that.
  localparam [2:0] HOLD_CYCLES = 3'd4;

  // The count runs from the cycle after the first grid beat is seen, two cycles after it was accepted,
  // and is taken four cycles after the last potential-out beat was accepted. Starting at zero, it
  // then holds the cycles from the one accepting the first beat to the one accepting the last, both
  // included.
  localparam [31:0] CYCLE_COUNT_START = 32'd0;

  // INPUT REGISTERS
  reg        start_seen;
  reg        last_seen;
  reg  [7:0] done_seen;

  always @(posedge clk) begin
    if (reset) begin
      start_seen <= 1'b0;
      last_seen <= 1'b0;
      done_seen <= 8'd0;
    end else begin
      start_seen <= job_start;
      last_seen <= output_last;
      done_seen <= seq_done;
    end
  end

  // STATE
  reg  [3:0]  phase;
  reg         enabled;
  reg         g_valid;
  reg  [3:0]  op;
  reg         grid;
  reg         inverse;
  reg  [1:0]  axis;
  reg  [2:0]  stage;
  reg  [2:0]  unload_slice;
  reg         issue_pending;
  reg         waiting;
  reg  [7:0]  done_mask;
  reg  [3:0]  timer;
  reg         deciding;
  reg  [2:0]  hold_timer;
  reg         xbar_release;
  reg         output_done;
  reg  [15:0] count_low;
  reg  [15:0] count_high;
  reg         count_carry;
  reg         job_closing;
  reg  [31:0] cycles;
  reg  [3:0]  exponent;
  reg  [15:0] jobs;

  wire busy = (phase >= PHASE_LOAD);
  wire g_loading = (phase == PHASE_GLOAD) || (phase == PHASE_GSETTLE);

  // CORE COMMANDS
  // A settings command waits for the engine to go idle; any other command is refused while it is busy.
  wire idle_now = (phase == PHASE_IDLE) && !start_seen;
  wire decide = deciding && command_pending && (hold_timer == 3'd0);

  assign command_answer = decide && (idle_now || (command_target != TARGET_SETTINGS));
  assign command_taken = idle_now;

  wire command_applied = command_answer && command_taken;

  // PHASE CHANGES
  wire [2:0] last_x = size[0] ? 3'd4 : 3'd3;
  wire [2:0] last_y = size[1] ? 3'd4 : 3'd3;
  wire [2:0] last_z = size[2] ? 3'd4 : 3'd3;
  wire [2:0] last_stage = (axis == AXIS_X) ? last_x : (axis == AXIS_Y) ? last_y : last_z;

  wire all_done = &(done_mask | done_seen);
  wire advance = waiting && all_done;
  wire issue = issue_pending && (timer == 4'd0);
  wire [7:0] issue_mask = (phase == PHASE_UNLOAD) ? (8'd1 << unload_slice) : 8'hFF;

  wire job_begin = (phase == PHASE_IDLE) && start_seen;
  wire gload_begin = command_applied && (command_target == TARGET_CMD) && command_value[0];
  wire gload_end = (phase == PHASE_GLOAD) && advance;
  wire settle_end = (phase == PHASE_GSETTLE) && (timer == 4'd0);
  wire job_end = (phase == PHASE_FLUSH) && output_done;

  // NEXT COMMAND
  reg  [3:0] next_phase;
  reg  [3:0] next_op;
  reg        next_grid;
  reg        next_inverse;
  reg  [1:0] next_axis;
  reg  [2:0] next_stage;
  reg  [2:0] next_slice;

  always @* begin
    next_phase = phase;
    next_op = op;
    next_grid = !grid;
    next_inverse = inverse;
    next_axis = axis;
    next_stage = stage;
    next_slice = unload_slice;

    case (phase)
      PHASE_LOAD: begin
        next_phase = PHASE_FORWARD_XY;
        next_op = OP_STAGE;
        next_grid = 1'b0;
        next_axis = AXIS_X;
        next_stage = last_x;
      end

      PHASE_FORWARD_XY: begin
        if (grid && (stage != 3'd0)) begin
          next_stage = stage - 3'd1;
        end else if (grid && (axis == AXIS_X)) begin
          next_axis = AXIS_Y;
          next_stage = last_y;
        end else if (grid) begin
          next_phase = PHASE_FORWARD_TRANSPOSE;
          next_op = OP_TRANSPOSE;
        end
      end

      PHASE_FORWARD_TRANSPOSE: begin
        if (grid) begin
          next_phase = PHASE_FORWARD_Z;
          next_op = OP_STAGE;
          next_axis = AXIS_Z;
          next_stage = last_z;
        end
      end

      PHASE_FORWARD_Z: begin
        if (grid && (stage != 3'd0)) begin
          next_stage = stage - 3'd1;
        end else if (grid) begin
          next_phase = PHASE_SPECTRAL;
          next_op = OP_SPECTRAL1;
        end
      end

      PHASE_SPECTRAL: begin
        next_grid = 1'b0;
        if (op != OP_SPECTRAL3) begin
          next_op = op + 4'd1;
        end else begin
          next_phase = PHASE_INVERSE_Z;
          next_op = OP_STAGE;
          next_inverse = 1'b1;
          next_axis = AXIS_Z;
          next_stage = 3'd0;
        end
      end

      PHASE_INVERSE_Z: begin
        if (grid && (stage != last_z)) begin
          next_stage = stage + 3'd1;
        end else if (grid) begin
          next_phase = PHASE_INVERSE_TRANSPOSE;
          next_op = OP_TRANSPOSE;
        end
      end

      PHASE_INVERSE_TRANSPOSE: begin
        if (grid) begin
          next_phase = PHASE_INVERSE_XY;
          next_op = OP_STAGE;
          next_axis = AXIS_Y;
          next_stage = 3'd0;
        end
      end

      PHASE_INVERSE_XY: begin
        if (grid && (stage != last_stage)) begin
          next_stage = stage + 3'd1;
        end else if (grid && (axis == AXIS_Y)) begin
          next_axis = AXIS_X;
          next_stage = 3'd0;
        end else if (grid) begin
          next_phase = PHASE_UNLOAD;
          next_op = OP_UNLOAD;
          next_slice = 3'd0;
        end
      end

      // Grid A from slice 0 to 7, then grid B
      PHASE_UNLOAD: begin
        next_grid = grid;
        next_slice = unload_slice + 3'd1;
        if ((unload_slice == 3'd7) && !grid) begin
          next_grid = 1'b1;
        end else if (unload_slice == 3'd7) begin
          next_phase = PHASE_FLUSH;
        end
      end

      default: begin
        next_grid = grid;
      end
    endcase
  end

  reg [3:0] phase_d;

  always @* begin
    phase_d = phase;
    if (job_begin) begin
      phase_d = PHASE_LOAD;
    end else if (gload_begin) begin
      phase_d = PHASE_GLOAD;
    end else if (gload_end) begin
      phase_d = PHASE_GSETTLE;
    end else if (settle_end || job_end) begin
      phase_d = PHASE_IDLE;
    end else if (advance) begin
      phase_d = next_phase;
    end
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_IDLE;
      enabled <= 1'b0;
      g_valid <= 1'b0;
      size <= 3'd0;
      issue_pending <= 1'b0;
      waiting <= 1'b0;
      timer <= 4'd0;
      seq_cmd_valid <= 8'd0;
      seq_clk_en <= 8'd0;
      gload_start <= 1'b0;
      job_open <= 1'b0;
      xbar_enable <= 1'b0;
      xbar_clear <= 1'b0;
      xbar_release <= 1'b0;
      pout_enable <= 1'b0;
      output_done <= 1'b0;
    end else begin
      phase <= phase_d;
      seq_clk_en <= {8{job_begin || gload_begin || ((phase != PHASE_IDLE) && !settle_end && !job_end)}};
      job_open <= (phase == PHASE_IDLE) && enabled && g_valid && !command_pending && !start_seen;
      seq_cmd_valid <= 8'd0;
      gload_start <= 1'b0;
      xbar_clear <= 1'b0;

      if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end

      // taken commands
      if (command_applied && (command_target == TARGET_CTRL)) begin
        enabled <= command_value[0];
      end
      if (command_applied && (command_target == TARGET_SIZE)) begin
        size <= command_value;
        g_valid <= 1'b0;
      end
      if (command_applied && (command_target == TARGET_SETTINGS)) begin
        enabled <= 1'b0;
        size <= 3'd0;
        g_valid <= 1'b0;
      end

      // influence load
      if (gload_begin) begin
        g_valid <= 1'b0;
        timer <= WAKE_CYCLES;
        issue_pending <= 1'b1;
      end
      if (gload_end) begin
        timer <= SETTLE_CYCLES;
      end
      if (settle_end) begin
        g_valid <= 1'b1;
      end

      // job
      if (job_begin) begin
        timer <= WAKE_CYCLES;
        issue_pending <= 1'b1;
        output_done <= 1'b0;
      end
      if (last_seen) begin
        output_done <= 1'b1;
      end

      // command issue
      if (issue) begin
        seq_cmd_valid <= issue_mask;
        issue_pending <= 1'b0;
        waiting <= 1'b1;
        gload_start <= (op == OP_GLOAD);
      end

      // command completion
      if (advance) begin
        waiting <= 1'b0;
        issue_pending <= !gload_end && (next_phase != PHASE_FLUSH);
      end

      // crossbar clock
      // Transpose B starts without a clear, because words of transpose A may still be in flight when
      // it is issued; the count has wrapped to zero by then. The clock stops only when the command after
      // transpose B is done, which the slice starts after its last transpose write.
      if (issue && (op == OP_TRANSPOSE) && !grid) begin
        xbar_enable <= 1'b1;
        xbar_clear <= 1'b1;
      end
      if (issue && xbar_enable && (op != OP_TRANSPOSE)) begin
        xbar_release <= 1'b1;
      end
      if (advance && xbar_release) begin
        xbar_release <= 1'b0;
        xbar_enable <= 1'b0;
      end

      // potential-out clock
      if (issue && (op == OP_UNLOAD)) begin
        pout_enable <= 1'b1;
      end
      if (job_end) begin
        pout_enable <= 1'b0;
      end
    end
  end

  // COMMAND FIELDS
  always @(posedge clk) begin
    if (job_begin || gload_begin) begin
      op <= job_begin ? OP_LOAD : OP_GLOAD;
      grid <= 1'b0;
      inverse <= 1'b0;
      axis <= AXIS_X;
      stage <= 3'd0;
    end else if (advance) begin
      op <= next_op;
      grid <= next_grid;
      inverse <= next_inverse;
      axis <= next_axis;
      stage <= next_stage;
      unload_slice <= next_slice;
    end
  end

  // Stage commands carry the one-bit shift of this revision in the final revision's shift field.
  always @(posedge clk) begin
    if (issue) begin
      seq_cmd <= {(op == OP_STAGE) ? 2'd1 : 2'd0, size, stage, axis, inverse, grid, op};
    end
  end

  // DONE COLLECTION
  always @(posedge clk) begin
    if (issue) begin
      done_mask <= ~issue_mask;
    end else if (waiting) begin
      done_mask <= done_mask | done_seen;
    end
  end

  // HOLD BEFORE A DECISION
  always @(posedge clk) begin
    if (reset || !command_pending || command_answer) begin
      deciding <= 1'b0;
    end else if (!deciding) begin
      deciding <= 1'b1;
      hold_timer <= HOLD_CYCLES;
    end else if (hold_timer != 3'd0) begin
      hold_timer <= hold_timer - 3'd1;
    end
  end

  // JOB FIGURES
  // The cycle count carries between its halves through a register, so it stops at the job's end and
  // is taken one cycle later, when any carry has arrived.
  wire counting = busy && !job_end;

  always @(posedge clk) begin
    if (job_begin) begin
      count_low <= CYCLE_COUNT_START[15:0];
      count_high <= CYCLE_COUNT_START[31:16];
      count_carry <= 1'b0;
    end else begin
      if (counting) begin
        count_low <= count_low + 16'd1;
      end
      count_carry <= counting && (count_low == 16'hFFFF);
      if (count_carry) begin
        count_high <= count_high + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      job_closing <= 1'b0;
      cycles <= 32'd0;
      exponent <= 4'd0;
      jobs <= 16'd0;
    end else begin
      job_closing <= job_end;
      if (job_closing) begin
        cycles <= {count_high, count_low};
        exponent <= 4'd12 + size[0] + size[1] + size[2];
        jobs <= jobs + 16'd1;
      end
    end
  end

  // The job shows busy in the flush phase until its figures are taken, so that every word carries
  // one state.
  wire [3:0] status_phase = job_closing ? PHASE_FLUSH : phase;
  wire       status_busy = busy || job_closing;

  assign status_word = {jobs, cycles, exponent, status_phase, enabled, g_valid, g_loading, status_busy};

endmodule
