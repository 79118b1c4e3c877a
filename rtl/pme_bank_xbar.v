// Bank crossbar of a slice: registered paths between the requesters and the twenty SRAMs.
module pme_bank_xbar #(
  parameter LANES   = 2,
  parameter TAP_PAD = 0     // write-side padding that brings L to 2 mod 4
) (
  input  wire                    clk,
  input  wire                    rst_n,

  // read ports, stage 0
  input  wire [3:0]              rd_valid,
  input  wire                    rd_grid,
  input  wire                    rd_unload,
  input  wire                    rd_transpose,
  input  wire [3:0][2:0]         rd_bank,
  input  wire [3:0][7:0]         rd_row,
  input  wire [LANES-1:0]        g_rd_valid,
  input  wire [LANES-1:0][1:0]   g_rd_bank,
  input  wire [LANES-1:0][7:0]   g_rd_row,

  // write ports, stage 0
  input  wire [3:0][7:0]         wr_pair,        // one-hot, with the write valid
  input  wire                    wr_grid,
  input  wire                    wr_load,        // the load phase: ports carry grid-in words
  input  wire                    wr_transpose,
  input  wire [3:0][7:0]         wr_row,
  input  wire [LANES-1:0][1:0]   wr_tap,
  input  wire                    g_wr_valid,
  input  wire                    g_wr_a2,
  input  wire [7:0]              g_wr_row,
  input  wire [255:0]            gin_data,
  input  wire [127:0]            xb_in_data,
  input  wire                    xb_in_valid,

  // lanes
  input  wire                    lane_en,
  input  wire [LANES-1:0][1:0]   lane_rd_tap,
  output wire [LANES-1:0][127:0] lane_in_word,
  input  wire [LANES-1:0][127:0] lane_out_word,
  input  wire [LANES-1:0]        lane_out_valid,

  // G pair read buses, stage 4
  output wire [1:0][127:0]       g_word,

  // slice outputs
  output reg  [127:0]            xb_out_data,
  output reg                     xb_out_valid,
  output reg  [255:0]            pout_data,
  output reg                     pout_valid
);

  // Checks start once reset has been held for two edges, because a random start
  // state is no fault and the unreset pair-select registers need one edge to clear
  logic reset_seen   = 1'b0;
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (!rst_n && reset_seen)
      checks_armed <= 1'b1;
  end


  localparam [1:0] TAP_SWAP_FIRST  = 2'd1;
  localparam [1:0] TAP_SWAP_SECOND = 2'd2;
  localparam       DEPTH           = TAP_PAD + 2;
  localparam       CHANNELS        = 10;  // eight A-B pairs, then the G pairs {0, 3} and {1, 2}

  // WRITE PORT DATA
  wire [LANES-1:0][127:0]   tap_word;
  reg  [3:0][127:0]         port_word;

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_write_delay
      reg  [127:0] delayed    [1:DEPTH];
      reg          delayed_ok [1:DEPTH];
      reg  [127:0] chosen;

      always @(posedge clk) begin
        if (lane_en) begin
          delayed[1]    <= lane_out_word[l];
          delayed_ok[1] <= lane_out_valid[l];
          for (int k = 2; k <= DEPTH; k++) begin
            delayed[k]    <= delayed[k-1];
            delayed_ok[k] <= delayed_ok[k-1];
          end
        end
      end

      // A swapped pair writes q' into the first slot and p' into the second.
      wire [127:0] at_pad = (TAP_PAD == 0) ? lane_out_word[l] : delayed[(TAP_PAD == 0) ? 1 : TAP_PAD];
      wire         ok_pad = (TAP_PAD == 0) ? lane_out_valid[l] : delayed_ok[(TAP_PAD == 0) ? 1 : TAP_PAD];

      always @* begin
        case (wr_tap[l])
          TAP_SWAP_FIRST:  chosen = at_pad;
          TAP_SWAP_SECOND: chosen = delayed[TAP_PAD + 2];
          default:         chosen = delayed[TAP_PAD + 1];
        endcase
      end

      assign tap_word[l] = chosen;

      always @(posedge clk) begin
        if (checks_armed && rst_n && (|wr_pair[l]) && !wr_load && !wr_transpose) begin
          assert (wr_tap[l] == TAP_SWAP_FIRST ? ok_pad :
                  wr_tap[l] == TAP_SWAP_SECOND ? delayed_ok[TAP_PAD + 2] : delayed_ok[TAP_PAD + 1])
            else $error("lane %0d result missing at its write slot", l);
        end
      end
    end
  endgenerate

  // a grid-in beat becomes four words of two real bins
  always @* begin
    for (int j = 0; j < 4; j++) begin
      port_word[j] = {32'd0, gin_data[64*j+32 +: 32], 32'd0, gin_data[64*j +: 32]};
      if (!wr_load && (j < LANES))
        port_word[j] = (wr_transpose && (j == 0)) ? xb_in_data : tap_word[j];
    end
  end

  always @(posedge clk) begin
    if (checks_armed && rst_n && wr_transpose)
      assert (xb_in_valid)
        else $error("transpose word missing at its write slot");
  end

  // BUS REQUESTS
  wire [CHANNELS-1:0]       read_request;
  wire [CHANNELS-1:0]       read_side;
  wire [7:0]                read_row    [CHANNELS];
  wire [CHANNELS-1:0]       write_request;
  wire [CHANNELS-1:0]       write_side;
  wire [7:0]                write_row   [CHANNELS];
  wire [127:0]              write_word  [CHANNELS];

  generate
    for (genvar p = 0; p < 8; p++) begin : g_pair_request
      wire [3:0]   read_select;
      wire [3:0]   write_select;
      reg  [7:0]   read_row_or;
      reg  [7:0]   write_row_or;
      reg  [127:0] write_word_or;

      for (genvar j = 0; j < 4; j++) begin : g_port
        assign read_select[j]  = rd_valid[j] && (rd_bank[j] == p);
        assign write_select[j] = wr_pair[j][p];
      end

      always @* begin
        read_row_or   = 8'd0;
        write_row_or  = 8'd0;
        write_word_or = 128'd0;
        for (int j = 0; j < 4; j++) begin
          read_row_or   = read_row_or | ({8{read_select[j]}} & rd_row[j]);
          write_row_or  = write_row_or | ({8{write_select[j]}} & wr_row[j]);
          write_word_or = write_word_or | ({128{write_select[j]}} & port_word[j]);
        end
      end

      assign read_request[p]  = |read_select;
      assign read_side[p]     = rd_grid;
      assign read_row[p]      = read_row_or;
      assign write_request[p] = |write_select;
      assign write_side[p]    = wr_grid;
      assign write_row[p]     = write_row_or;
      assign write_word[p]    = write_word_or;

      always @(posedge clk) begin
        if (checks_armed && rst_n) begin
          assert ($onehot0(read_select))
            else $error("two reads on the read bus of pair %0d", p);
          assert ($onehot0(write_select))
            else $error("two writes on the write bus of pair %0d", p);
        end
      end
    end

    // G bank g lies in G pair g[1] ^ g[0], on side g[1]
    for (genvar c = 0; c < 2; c++) begin : g_influence_request
      wire [LANES-1:0] read_select;
      reg  [7:0]       read_row_or;
      reg              read_side_or;

      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign read_select[l] = g_rd_valid[l] && ((g_rd_bank[l][1] ^ g_rd_bank[l][0]) == c);
      end

      always @* begin
        read_row_or  = 8'd0;
        read_side_or = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          read_row_or  = read_row_or | ({8{read_select[l]}} & g_rd_row[l]);
          read_side_or = read_side_or | (read_select[l] & g_rd_bank[l][1]);
        end
      end

      // a G beat writes bank 2 a2 from its low half and bank 2 a2 + 1 from its high half
      assign read_request[8+c]  = |read_select;
      assign read_side[8+c]     = read_side_or;
      assign read_row[8+c]      = read_row_or;
      assign write_request[8+c] = g_wr_valid;
      assign write_side[8+c]    = g_wr_a2;
      assign write_row[8+c]     = g_wr_row;
      assign write_word[8+c]    = (g_wr_a2 == c) ? gin_data[127:0] : gin_data[255:128];

      always @(posedge clk) begin
        if (checks_armed && rst_n)
          assert ($onehot0(read_select))
            else $error("two reads on the read bus of G pair %0d", c);
      end
    end
  endgenerate

  // STAGE 1: CENTRAL BUS REGISTERS
  reg  [CHANNELS-1:0]       rbus_valid;
  reg  [CHANNELS-1:0]       rbus_side;
  reg  [7:0]                rbus_row   [CHANNELS];
  reg  [CHANNELS-1:0]       wbus_valid;
  reg  [CHANNELS-1:0]       wbus_side;
  reg  [7:0]                wbus_row   [CHANNELS];
  reg  [127:0]              wbus_word  [CHANNELS];

  always @(posedge clk) begin
    if (!rst_n) begin
      rbus_valid <= '0;
      wbus_valid <= '0;
    end else begin
      rbus_valid <= read_request;
      wbus_valid <= write_request;
    end
  end

  always @(posedge clk) begin
    rbus_side <= read_side;
    wbus_side <= write_side;
    for (int c = 0; c < CHANNELS; c++) begin
      rbus_row[c] <= read_row[c];
      wbus_row[c] <= write_row[c];
      if (write_request[c])
        wbus_word[c] <= write_word[c];
    end
  end

  // STAGES 2 TO 4: PIN CHANNELS
  wire [127:0] bus_word [CHANNELS];

  generate
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      reg         ce0;
      reg         we0;
      reg  [7:0]  addr0;
      reg         ce1;
      reg         we1;
      reg  [7:0]  addr1;
      reg [127:0] wdata;
      reg         read_2;
      reg         side_2;
      reg         read_3;
      reg         side_3;
      reg         side_4;
      reg [127:0] rdata0_q;
      reg [127:0] rdata1_q;
      wire [127:0] rdata0;
      wire [127:0] rdata1;

      wire write0 = wbus_valid[c] && !wbus_side[c];
      wire write1 = wbus_valid[c] && wbus_side[c];
      wire read0  = rbus_valid[c] && !rbus_side[c];
      wire read1  = rbus_valid[c] && rbus_side[c];

      always @(posedge clk) begin
        if (checks_armed && rst_n)
          assert (!(write0 && read0) && !(write1 && read1))
            else $error("read and write of one bank in pin channel %0d", c);
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          ce0    <= 1'b0;
          we0    <= 1'b0;
          ce1    <= 1'b0;
          we1    <= 1'b0;
          read_2 <= 1'b0;
          read_3 <= 1'b0;
        end else begin
          ce0    <= write0 || read0;
          we0    <= write0;
          ce1    <= write1 || read1;
          we1    <= write1;
          read_2 <= rbus_valid[c];
          read_3 <= read_2;
        end
      end

      always @(posedge clk) begin
        addr0  <= write0 ? wbus_row[c] : rbus_row[c];
        addr1  <= write1 ? wbus_row[c] : rbus_row[c];
        side_2 <= rbus_side[c];
        side_3 <= side_2;
        if (read_3)
          side_4 <= side_3;
        if (wbus_valid[c])
          wdata <= wbus_word[c];
      end

      pme_sram_256x128 u_sram0 (
        .clk   (clk),
        .ce    (ce0),
        .we    (we0),
        .addr  (addr0),
        .wdata (wdata),
        .rdata (rdata0)
      );

      pme_sram_256x128 u_sram1 (
        .clk   (clk),
        .ce    (ce1),
        .we    (we1),
        .addr  (addr1),
        .wdata (wdata),
        .rdata (rdata1)
      );

      // Read data is registered before any mux. The read bus then runs to
      // the central channel, where the lane, hold and output registers take it.
      always @(posedge clk) begin
        if (read_3 && !side_3)
          rdata0_q <= rdata0;
        if (read_3 && side_3)
          rdata1_q <= rdata1;
      end

      assign bus_word[c] = side_4 ? rdata1_q : rdata0_q;
    end
  endgenerate

  assign g_word[0] = bus_word[8];
  assign g_word[1] = bus_word[9];

  // READ RETURN
  reg  [2:0]        return_bank [4][1:4];
  reg  [4:1]        return_unload;
  reg  [4:1]        return_transpose;
  reg  [3:0][127:0] port_read;

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      return_bank[j][1] <= rd_bank[j];
      for (int k = 2; k <= 4; k++)
        return_bank[j][k] <= return_bank[j][k-1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      return_unload    <= '0;
      return_transpose <= '0;
    end else begin
      return_unload    <= {return_unload[3:1], rd_unload};
      return_transpose <= {return_transpose[3:1], rd_transpose};
    end
  end

  always @* begin
    for (int j = 0; j < 4; j++)
      port_read[j] = bus_word[{1'b0, return_bank[j][4]}];
  end

  // lane inputs: p of a swapped pair is taken as it arrives and q one cycle late
  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane_read
      reg [127:0] held1;
      reg [127:0] held2;

      always @(posedge clk) begin
        if (lane_en) begin
          held1 <= port_read[l];
          held2 <= held1;
        end
      end

      assign lane_in_word[l] = (lane_rd_tap[l] == TAP_SWAP_FIRST) ? port_read[l] :
                               (lane_rd_tap[l] == TAP_SWAP_SECOND) ? held2 : held1;
    end
  endgenerate

  // SLICE OUTPUTS
  always @(posedge clk) begin
    if (!rst_n) begin
      pout_valid   <= 1'b0;
      xb_out_valid <= 1'b0;
    end else begin
      pout_valid   <= return_unload[4];
      xb_out_valid <= return_transpose[4];
    end
  end

  always @(posedge clk) begin
    if (return_unload[4]) begin
      for (int j = 0; j < 4; j++)
        pout_data[64*j +: 64] <= {port_read[j][95:64], port_read[j][31:0]};
    end
    if (return_transpose[4])
      xb_out_data <= port_read[0];
  end

endmodule
