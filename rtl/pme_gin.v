// Grid-in path from the west edge to the slices.
module pme_gin (
  input  wire         clk,
  input  wire         reset,
  input  wire         core_rst_n,     // synchronizer output
  input  wire [255:0] gin_data,
  input  wire         gin_valid,
  output wire         gin_ready,

  input  wire         job_open,
  input  wire         gload_start,
  input  wire [2:0]   size,
  output reg          job_start,

  output wire [255:0] west_data,      // slices 0, 1, 4 and 5
  output wire [255:0] east_data,      // slices 2, 3, 6 and 7
  output reg  [7:0]   slice_valid
);

  // Registers from the input register to the west slices' bus. The sequencer has the load command at
  // the slice pins five cycles after the first beat is accepted, and a slice takes beats from the cycle
  // after its command. The chain holds the first beat until one cycle later than that.
  localparam WEST_STAGE = 6;

  // CONTROL COPIES
  reg        open_q;
  reg        gload_q;
  reg  [2:0] size_q;
  reg  [1:0] dest_shift;      // beat-count bits above the destination slice, less six
  reg [12:0] last_job_beat;
  reg [12:0] last_g_beat;

  always @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      gload_q <= 1'b0;
    end else begin
      open_q <= job_open;
      gload_q <= gload_start;
    end
  end

  always @(posedge clk) begin
    size_q <= size;
    dest_shift <= size_q[0] + size_q[1] + size_q[2];
    last_job_beat <= 13'h1FFF >> (2'd3 - dest_shift);
    last_g_beat <= 13'h1FFF >> (3'd4 - dest_shift);
  end

  // BEAT COUNT AND READY
  // gin_valid arrives late in the cycle, so it only selects between values formed from registers. The
  // input register's 256 enables take their own copy of ready, apart from the count's.
  reg         ready_q;
  reg         capture_ready;
  reg         job_mode;
  reg         g_mode;
  reg  [12:0] beat;

  wire accept = gin_valid && ready_q;
  wire capture = gin_valid && capture_ready;
  wire counting = job_mode || g_mode;
  wire final_beat = (job_mode && (beat == last_job_beat)) || (g_mode && (beat == last_g_beat));
  wire [12:0] next_beat = beat + 13'd1;
  wire ready_d = accept ? !final_beat : (counting || gload_q || open_q);

  always @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      capture_ready <= 1'b0;
      job_mode <= 1'b0;
      g_mode <= 1'b0;
      beat <= 13'd0;
      job_start <= 1'b0;
    end else begin
      ready_q <= ready_d;
      capture_ready <= ready_d;
      job_start <= accept && !counting;

      if (accept && final_beat) begin
        job_mode <= 1'b0;
        g_mode <= 1'b0;
        beat <= 13'd0;
      end else if (accept) begin
        job_mode <= job_mode || !g_mode;
        beat <= next_beat;
      end else if (!counting && gload_q) begin
        g_mode <= 1'b1;
      end
    end
  end

  // A register of its own beside the pin takes ready low one edge ahead of ready_q, at the third clk
  // edge of a core reset, as the unit's reset register does.
  reg ready_reset;

  always @(posedge clk) begin
    ready_reset <= !core_rst_n;
  end

  assign gin_ready = ready_q && !ready_reset;

  // DESTINATION
  // A job's beat goes to the slice holding its plane, an influence beat to the slice owning its share.
  // Both are the three bits below the top bit of the grid's beat index.
  reg [2:0] dest;

  always @* begin
    case (dest_shift)
      2'd0:    dest = beat[8:6];
      2'd1:    dest = beat[9:7];
      2'd2:    dest = beat[10:8];
      default: dest = beat[11:9];
    endcase
  end

  // INPUT REGISTER
  reg [255:0] chain_data  [0:WEST_STAGE];
  reg         chain_valid [0:WEST_STAGE];
  reg [2:0]   chain_dest  [0:WEST_STAGE];

  always @(posedge clk) begin
    if (capture) begin
      chain_data[0] <= gin_data;
      chain_dest[0] <= dest;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      chain_valid[0] <= 1'b0;
    end else begin
      chain_valid[0] <= accept;
    end
  end

  // DELIVERY CHAIN
  genvar k;
  generate
    for (k = 1; k <= WEST_STAGE; k = k + 1) begin : g_chain
      always @(posedge clk) begin
        if (chain_valid[k - 1]) begin
          chain_data[k] <= chain_data[k - 1];
          chain_dest[k] <= chain_dest[k - 1];
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          chain_valid[k] <= 1'b0;
        end else begin
          chain_valid[k] <= chain_valid[k - 1];
        end
      end
    end
  endgenerate

  // STRIP TAPS
  // The west slices read the last chain register; the east slices read one more, half the strip on.
  reg [255:0] east_q;

  always @(posedge clk) begin
    if (chain_valid[WEST_STAGE]) begin
      east_q <= chain_data[WEST_STAGE];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      slice_valid <= 8'd0;
    end else begin
      slice_valid[0] <= chain_valid[WEST_STAGE - 1] && (chain_dest[WEST_STAGE - 1] == 3'd0);
      slice_valid[1] <= chain_valid[WEST_STAGE - 1] && (chain_dest[WEST_STAGE - 1] == 3'd1);
      slice_valid[4] <= chain_valid[WEST_STAGE - 1] && (chain_dest[WEST_STAGE - 1] == 3'd4);
      slice_valid[5] <= chain_valid[WEST_STAGE - 1] && (chain_dest[WEST_STAGE - 1] == 3'd5);
      slice_valid[2] <= chain_valid[WEST_STAGE] && (chain_dest[WEST_STAGE] == 3'd2);
      slice_valid[3] <= chain_valid[WEST_STAGE] && (chain_dest[WEST_STAGE] == 3'd3);
      slice_valid[6] <= chain_valid[WEST_STAGE] && (chain_dest[WEST_STAGE] == 3'd6);
      slice_valid[7] <= chain_valid[WEST_STAGE] && (chain_dest[WEST_STAGE] == 3'd7);
    end
  end

  assign west_data = chain_data[WEST_STAGE];
  assign east_data = east_q;

endmodule
