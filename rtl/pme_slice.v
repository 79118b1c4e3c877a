// Spectrum slice: bank scheduler, butterfly lanes, spectral unit and the twenty SRAM banks.
module pme_slice #(
  parameter LANES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [2:0]   slice_id,
  input  wire [255:0] gin_data,
  input  wire         gin_valid,
  output wire [255:0] pout_data,
  output wire         pout_valid,
  input  wire         pout_ready,
  output wire [127:0] xb_out_data,
  output wire         xb_out_valid,
  input  wire [127:0] xb_in_data,
  input  wire         xb_in_valid,
  input  wire         seq_cmd_valid,
  input  wire [15:0]  seq_cmd,
  output wire         seq_done,
  input  wire         seq_clk_en,
  output wire [1:0]   scale_flag,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out
);

  // PIPELINE LENGTHS
  // The lane takes its word five cycles after the read address leaves the
  // scheduler, and the result reaches the write port at least one cycle after
  // the lane gives it. The write side pads L up to 2 mod 4.
  localparam LANE_LATENCY = 8;
  localparam READ_PATH    = 5;
  localparam WRITE_PATH   = 1;
  localparam L_MIN        = READ_PATH + LANE_LATENCY + WRITE_PATH;
  localparam TAP_PAD      = (6 - (L_MIN % 4)) % 4;
  localparam L            = L_MIN + TAP_PAD;
  localparam LT           = 9;   // read to xb_out 5, crossbar 4

  assign scale_flag = 2'b00;  // block-scaling flags of the final revision
  assign scan_out   = 2'b00;  // chains are stitched in the layout

  // CLOCK ENTRY
  reg  seq_clk_en_q;
  wire core_clk;

  always @(posedge clk) begin
    if (!rst_n)
      seq_clk_en_q <= 1'b0;
    else
      seq_clk_en_q <= seq_clk_en;
  end

  pme_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (seq_clk_en_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // INPUT REGISTERS
  reg  [2:0]   slice_id_q;
  reg  [255:0] gin_data_q;
  reg          gin_valid_q;
  reg          pout_ready_q;
  reg  [127:0] xb_in_data_q;
  reg          xb_in_valid_q;
  reg          cmd_valid_q;
  reg  [13:0]  cmd_q;  // seq_cmd[15:14], the final revision's stage shift, is not read

  always @(posedge core_clk) begin
    if (!rst_n) begin
      gin_valid_q   <= 1'b0;
      pout_ready_q  <= 1'b0;
      xb_in_valid_q <= 1'b0;
      cmd_valid_q   <= 1'b0;
    end else begin
      gin_valid_q   <= gin_valid;
      pout_ready_q  <= pout_ready;
      xb_in_valid_q <= xb_in_valid;
      cmd_valid_q   <= seq_cmd_valid;
    end
  end

  always @(posedge core_clk) begin
    slice_id_q <= slice_id;
    if (gin_valid)
      gin_data_q <= gin_data;
    if (xb_in_valid)
      xb_in_data_q <= xb_in_data;
    if (seq_cmd_valid)
      cmd_q <= seq_cmd[13:0];
  end

  // BANK SCHEDULER
  wire [3:0]             rd_valid;
  wire                   rd_grid;
  wire                   rd_unload;
  wire                   rd_transpose;
  wire [3:0][2:0]        rd_bank;
  wire [3:0][7:0]        rd_row;
  wire [LANES-1:0]       g_rd_valid;
  wire [LANES-1:0][1:0]  g_rd_bank;
  wire [LANES-1:0][7:0]  g_rd_row;
  wire [3:0][7:0]        wr_pair;
  wire                   wr_grid;
  wire                   wr_load;
  wire                   wr_transpose;
  wire [3:0][7:0]        wr_row;
  wire [LANES-1:0][1:0]  wr_tap;
  wire                   g_wr_valid;
  wire                   g_wr_a2;
  wire [7:0]             g_wr_row;
  wire [LANES-1:0][1:0]  lane_rd_tap;
  wire [LANES-1:0]       lane_valid;
  wire [LANES-1:0][2:0]  lane_op;
  wire [LANES-1:0]       lane_first;
  wire [LANES-1:0][5:0]  fft_angle0;
  wire [LANES-1:0][5:0]  fft_angle1;
  wire                   fft_conj;
  wire                   use_spectral;
  wire [1:0]             spectral_kind;
  wire [2:0]             spectral_size;
  wire [LANES-1:0][10:0] spectral_address;
  wire [LANES-1:0]       spectral_g_load;
  wire                   lane_clk_en;
  wire                   spectral_clk_en;

  pme_bank_sched #(
    .LANES       (LANES),
    .WRITE_DELAY (L),
    .XFER_DELAY  (LT)
  ) u_sched (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .slice_id         (slice_id_q),
    .cmd_valid        (cmd_valid_q),
    .cmd              (cmd_q),
    .gin_valid        (gin_valid_q),
    .pout_ready       (pout_ready_q),
    .seq_done         (seq_done),
    .rd_valid         (rd_valid),
    .rd_grid          (rd_grid),
    .rd_unload        (rd_unload),
    .rd_transpose     (rd_transpose),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .g_rd_valid       (g_rd_valid),
    .g_rd_bank        (g_rd_bank),
    .g_rd_row         (g_rd_row),
    .wr_pair          (wr_pair),
    .wr_grid          (wr_grid),
    .wr_load          (wr_load),
    .wr_transpose     (wr_transpose),
    .wr_row           (wr_row),
    .wr_tap           (wr_tap),
    .g_wr_valid       (g_wr_valid),
    .g_wr_a2          (g_wr_a2),
    .g_wr_row         (g_wr_row),
    .lane_rd_tap      (lane_rd_tap),
    .lane_valid       (lane_valid),
    .lane_op          (lane_op),
    .lane_first       (lane_first),
    .lane_angle0      (fft_angle0),
    .lane_angle1      (fft_angle1),
    .lane_conj        (fft_conj),
    .lane_spectral    (use_spectral),
    .spectral_kind    (spectral_kind),
    .spectral_size    (spectral_size),
    .spectral_address (spectral_address),
    .spectral_g_load  (spectral_g_load),
    .lane_clk_en      (lane_clk_en),
    .spectral_clk_en  (spectral_clk_en)
  );

  // BANK CROSSBAR
  wire [LANES-1:0][127:0] lane_in_word;
  wire [LANES-1:0][127:0] lane_out_word;
  wire [LANES-1:0]        lane_out_valid;
  wire [1:0][127:0]       g_word;

  pme_bank_xbar #(
    .LANES   (LANES),
    .TAP_PAD (TAP_PAD)
  ) u_xbar (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rd_valid       (rd_valid),
    .rd_grid        (rd_grid),
    .rd_unload      (rd_unload),
    .rd_transpose   (rd_transpose),
    .rd_bank        (rd_bank),
    .rd_row         (rd_row),
    .g_rd_valid     (g_rd_valid),
    .g_rd_bank      (g_rd_bank),
    .g_rd_row       (g_rd_row),
    .wr_pair        (wr_pair),
    .wr_grid        (wr_grid),
    .wr_load        (wr_load),
    .wr_transpose   (wr_transpose),
    .wr_row         (wr_row),
    .wr_tap         (wr_tap),
    .g_wr_valid     (g_wr_valid),
    .g_wr_a2        (g_wr_a2),
    .g_wr_row       (g_wr_row),
    .gin_data       (gin_data_q),
    .xb_in_data     (xb_in_data_q),
    .xb_in_valid    (xb_in_valid_q),
    .lane_en        (lane_clk_en),
    .lane_rd_tap    (lane_rd_tap),
    .lane_in_word   (lane_in_word),
    .lane_out_word  (lane_out_word),
    .lane_out_valid (lane_out_valid),
    .g_word         (g_word),
    .xb_out_data    (xb_out_data),
    .xb_out_valid   (xb_out_valid),
    .pout_data      (pout_data),
    .pout_valid     (pout_valid)
  );

  // SPECTRAL UNIT
  wire                    spectral_clk;
  wire [LANES-1:0][5:0]   lane_angle0;
  wire [LANES-1:0][5:0]   lane_angle1;
  wire [LANES-1:0]        lane_conj;
  wire [LANES-1:0]        lane_negate;
  wire [LANES-1:0][31:0]  lane_g0;
  wire [LANES-1:0][31:0]  lane_g1;

  pme_clock_gate u_spectral_gate (
    .clk         (core_clk),
    .enable      (spectral_clk_en || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spectral_clk)
  );

  pme_spectral #(
    .LANES (LANES)
  ) u_spectral (
    .clk          (spectral_clk),
    .slice_id     (slice_id_q),
    .size         (spectral_size),
    .address      (spectral_address),
    .g_load       (spectral_g_load),
    .g_word       (g_word),
    .kind         (spectral_kind),
    .use_spectral (use_spectral),
    .fft_angle0   (fft_angle0),
    .fft_angle1   (fft_angle1),
    .fft_conj     (fft_conj),
    .lane_angle0  (lane_angle0),
    .lane_angle1  (lane_angle1),
    .lane_conj    (lane_conj),
    .lane_negate  (lane_negate),
    .lane_g0      (lane_g0),
    .lane_g1      (lane_g1)
  );

  // LANES
  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      wire lane_clk;

      pme_clock_gate u_lane_gate (
        .clk         (core_clk),
        .enable      (lane_clk_en || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
      );

      pme_lane u_lane (
        .clk       (lane_clk),
        .rst_n     (rst_n),
        .in_valid  (lane_valid[l]),
        .in_op     (lane_op[l]),
        .in_first  (lane_first[l]),
        .in_angle0 (lane_angle0[l]),
        .in_angle1 (lane_angle1[l]),
        .in_conj   (lane_conj[l]),
        .in_negate (lane_negate[l]),
        .in_g0     (lane_g0[l]),
        .in_g1     (lane_g1[l]),
        .in_word   (lane_in_word[l]),
        .out_valid (lane_out_valid[l]),
        .out_word  (lane_out_word[l])
      );
    end
  endgenerate

endmodule
