// APB register file with the core-command and status crossings.
module pme_apb_regs (
  // APB side
  input  wire        pclk,
  input  wire        apb_reset,
  input  wire        presetn,            // pin, gates apb_pready
  input  wire [11:0] apb_paddr,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,

  // core side
  input  wire        clk,
  input  wire        core_reset,
  output reg         command_pending,
  output reg  [1:0]  command_target,
  output reg  [2:0]  command_value,
  input  wire        command_answer,
  input  wire        command_taken,
  input  wire [59:0] status_word
);

  localparam [1:0] TARGET_SETTINGS = 2'd3;

  // APB SIDE
  reg         pready_q;
  reg         command_active;     // a CTRL, SIZE or CMD write is waiting for the core
  reg         settings_pending;   // the settings command is owed to the core
  reg         apb_reset_q;        // apb_reset of the cycle before
  reg         settings_active;
  reg         request;
  reg  [1:0]  held_target;
  reg  [2:0]  held_value;
  reg         ctrl_enable;
  reg  [2:0]  size_value;
  reg         status_ack;
  reg  [15:0] status_jobs;
  reg  [31:0] status_cycles;
  reg  [3:0]  status_exponent;
  reg  [7:0]  status_flags;
  wire        core_in_reset;
  wire        taken_sync;
  wire        refused_sync;
  wire        status_request_sync;

  // CORE SIDE
  reg         armed;
  reg         ack_taken;
  reg         ack_refused;
  reg         status_request;
  reg  [59:0] status_held;
  wire        request_sync;
  wire        status_ack_sync;

  // SYNCHRONIZERS INTO PCLK
  pme_sync u_sync_core_reset (
    .clk (pclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  pme_sync u_sync_taken (
    .clk (pclk),
    .d   (ack_taken),
    .q   (taken_sync)
  );

  pme_sync u_sync_refused (
    .clk (pclk),
    .d   (ack_refused),
    .q   (refused_sync)
  );

  pme_sync u_sync_status_request (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  // SYNCHRONIZERS INTO CLK
  pme_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  pme_sync u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // ADDRESS DECODE
  wire       mapped = (apb_paddr[11:5] == 7'd0) && (apb_paddr[1:0] == 2'd0);
  wire [2:0] index = apb_paddr[4:2];
  wire       core_write = apb_pwrite && mapped && (index <= 3'd2);
  wire       access_start = apb_psel && !pready_q && !command_active;
  wire       answered = taken_sync || refused_sync;
  wire       transfer_active = command_active || settings_active;

  // Both grids have one exponent in this revision, so EXP_A and EXP_B read the same field.
  reg  [31:0] read_value;

  always @* begin
    case (index)
      3'd0:    read_value = {31'd0, ctrl_enable};
      3'd1:    read_value = {29'd0, size_value};
      3'd3:    read_value = {20'd0, status_flags[7:4], 3'd0, status_flags[3:0], core_in_reset};
      3'd4:    read_value = {28'd0, status_exponent};
      3'd5:    read_value = {28'd0, status_exponent};
      3'd6:    read_value = status_cycles;
      3'd7:    read_value = {16'd0, status_jobs};
      default: read_value = 32'd0;
    endcase
  end

  // APB ACCESSES
  // The settings command is owed after an APB reset only if no core reset was seen during it, since a
  // core reset returns the core to the same values.
  always @(posedge pclk) begin
    apb_reset_q <= apb_reset;
  end

  // Reads and writes that need no core answer complete after one access phase. A core command raises
  // its request one pclk cycle after the held value is loaded, and completes on the core's answer.
  always @(posedge pclk) begin
    if (apb_reset) begin
      pready_q <= 1'b0;
      apb_pslverr <= 1'b0;
      command_active <= 1'b0;
      settings_pending <= !core_in_reset && (settings_pending || !apb_reset_q);
      settings_active <= 1'b0;
      request <= 1'b0;
      ctrl_enable <= 1'b0;
      size_value <= 3'd0;
    end else if (core_in_reset) begin
      pready_q <= access_start || command_active;
      apb_pslverr <= access_start ? (core_write || !mapped) : command_active;
      command_active <= 1'b0;
      settings_pending <= 1'b0;
      settings_active <= 1'b0;
      request <= 1'b0;
      ctrl_enable <= 1'b0;
      size_value <= 3'd0;
    end else begin
      pready_q <= 1'b0;

      if (access_start) begin
        if (!core_write || settings_pending) begin
          pready_q <= 1'b1;
          apb_pslverr <= !mapped || core_write;
        end else begin
          command_active <= 1'b1;
        end
      end

      if (settings_pending && !transfer_active) begin
        settings_active <= 1'b1;
      end

      if (transfer_active && !request && !answered) begin
        request <= 1'b1;
      end

      if (transfer_active && request && answered) begin
        request <= 1'b0;
        command_active <= 1'b0;
        settings_active <= 1'b0;
        if (settings_active) begin
          settings_pending <= 1'b0;
        end
        if (command_active) begin
          pready_q <= 1'b1;
          apb_pslverr <= refused_sync;
        end
        if (command_active && taken_sync && (held_target == 2'd0)) begin
          ctrl_enable <= held_value[0];
        end
        if (command_active && taken_sync && (held_target == 2'd1)) begin
          size_value <= held_value;
        end
      end
    end
  end

  // HELD COMMAND
  // No reset: the core may still sample the value in the pclk cycles after a reset drops the request.
  always @(posedge pclk) begin
    if (!apb_reset && !core_in_reset && access_start && core_write && !settings_pending) begin
      held_target <= index[1:0];
      held_value <= apb_pwdata[2:0];
    end else if (!apb_reset && !core_in_reset && settings_pending && !transfer_active) begin
      held_target <= TARGET_SETTINGS;
      held_value <= 3'd0;
    end
  end

  // READ DATA
  always @(posedge pclk) begin
    if (access_start && !apb_pwrite) begin
      apb_prdata <= mapped ? read_value : 32'd0;
    end
  end

  // Ready only in an access phase, and never while presetn is low
  assign apb_pready = pready_q && apb_penable && presetn;

  // STATUS RECEIVER
  always @(posedge pclk) begin
    if (apb_reset) begin
      status_ack <= 1'b0;
      status_jobs <= 16'd0;
      status_cycles <= 32'd0;
      status_exponent <= 4'd0;
      status_flags <= 8'd0;
    end else if (status_request_sync && !status_ack) begin
      status_ack <= 1'b1;
      {status_jobs, status_cycles, status_exponent, status_flags} <= status_held;
    end else if (!status_request_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

  // CORE COMMAND RECEIVER
  // After a core reset no request is taken until the request has been seen low, so a request left
  // high from before the reset never runs. A request that falls before the answer is dropped.
  always @(posedge clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      command_pending <= 1'b0;
      ack_taken <= 1'b0;
      ack_refused <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed <= 1'b1;
      end

      if (command_answer) begin
        command_pending <= 1'b0;
        ack_taken <= command_taken;
        ack_refused <= !command_taken;
      end else if (command_pending && !request_sync) begin
        command_pending <= 1'b0;
      end else if (armed && request_sync && !command_pending && !ack_taken && !ack_refused) begin
        command_pending <= 1'b1;
      end

      if (!request_sync && !command_answer) begin
        ack_taken <= 1'b0;
        ack_refused <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (armed && request_sync && !command_pending && !ack_taken && !ack_refused) begin
      command_target <= held_target;
      command_value <= held_value;
    end
  end

  // STATUS SENDER
  // The word is resent whenever the previous handshake has returned to idle, so the register file
  // catches up within a few pclk cycles of any change and after its own reset.
  always @(posedge clk) begin
    if (core_reset) begin
      status_request <= 1'b0;
    end else if (!status_request && !status_ack_sync) begin
      status_request <= 1'b1;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  // The word is not loaded during a core reset, because the register file may still be capturing it
  // while its synchronizer shows the request from before the reset.
  always @(posedge clk) begin
    if (!core_reset && !status_request && !status_ack_sync) begin
      status_held <= status_word;
    end
  end

endmodule
