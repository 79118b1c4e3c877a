// Bank scheduler of a slice: command decode, address generation and the write-address delay line.
module pme_bank_sched #(
  parameter LANES       = 2,
  parameter WRITE_DELAY = 18,  // L, read address to write address of a lane stream
  parameter XFER_DELAY  = 10   // Lt, read address to write address of a transpose
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire [2:0]             slice_id,
  input  wire                   cmd_valid,
  input  wire [13:0]            cmd,
  input  wire                   gin_valid,
  input  wire                   pout_ready,
  output reg                    seq_done,

  // read ports, stage 0
  output reg  [3:0]             rd_valid,
  output reg                    rd_grid,
  output reg                    rd_unload,
  output reg                    rd_transpose,
  output reg  [3:0][2:0]        rd_bank,
  output reg  [3:0][7:0]        rd_row,
  output reg  [LANES-1:0]       g_rd_valid,
  output reg  [LANES-1:0][1:0]  g_rd_bank,
  output reg  [LANES-1:0][7:0]  g_rd_row,

  // write ports, stage 0
  output wire [3:0][7:0]        wr_pair,           // one-hot, with the write valid
  output wire                   wr_grid,
  output wire                   wr_load,
  output wire                   wr_transpose,
  output wire [3:0][7:0]        wr_row,
  output wire [LANES-1:0][1:0]  wr_tap,
  output wire                   g_wr_valid,
  output wire                   g_wr_a2,
  output wire [7:0]             g_wr_row,

  // lane stream control, stage 5 with the lane input word
  output wire [LANES-1:0][1:0]  lane_rd_tap,
  output wire [LANES-1:0]       lane_valid,
  output wire [LANES-1:0][2:0]  lane_op,
  output wire [LANES-1:0]       lane_first,
  output wire [LANES-1:0][5:0]  lane_angle0,
  output wire [LANES-1:0][5:0]  lane_angle1,
  output wire                   lane_conj,
  output wire                   lane_spectral,
  output wire [1:0]             spectral_kind,
  output wire [2:0]             spectral_size,     // stage 3
  output wire [LANES-1:0][10:0] spectral_address,
  output wire [LANES-1:0]       spectral_g_load,

  output reg                    lane_clk_en,
  output reg                    spectral_clk_en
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


  // COMMAND CODES
  localparam [3:0] OP_LOAD      = 4'd1;
  localparam [3:0] OP_G_LOAD    = 4'd2;
  localparam [3:0] OP_FFT       = 4'd3;
  localparam [3:0] OP_TRANSPOSE = 4'd4;
  localparam [3:0] OP_PHASE_B   = 4'd5;
  localparam [3:0] OP_INFLUENCE = 4'd6;
  localparam [3:0] OP_PHASE_A   = 4'd7;
  localparam [3:0] OP_UNLOAD    = 4'd8;

  localparam [2:0] LANE_DIF_PAIR   = 3'd0;
  localparam [2:0] LANE_DIF_WORD   = 3'd1;
  localparam [2:0] LANE_DIT_PAIR   = 3'd2;
  localparam [2:0] LANE_DIT_WORD   = 3'd3;
  localparam [2:0] LANE_PHASE      = 3'd4;
  localparam [2:0] LANE_INFLUENCE  = 3'd5;

  localparam [1:0] TAP_NORMAL      = 2'd0;
  localparam [1:0] TAP_SWAP_FIRST  = 2'd1;
  localparam [1:0] TAP_SWAP_SECOND = 2'd2;

  localparam [1:0] KIND_FFT        = 2'd0;
  localparam [1:0] KIND_PHASE_B    = 2'd1;
  localparam [1:0] KIND_INFLUENCE  = 2'd2;
  localparam [1:0] KIND_PHASE_A    = 2'd3;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] RUN  = 2'd2;

  localparam L  = WRITE_DELAY;
  localparam LT = XFER_DELAY;

  // bank bit k is the parity of the address bits i with i mod 3 = k
  localparam [10:0] CLASS0 = 11'b010_0100_1001;
  localparam [10:0] CLASS1 = 11'b100_1001_0010;
  localparam [10:0] CLASS2 = 11'b001_0010_0100;

  function automatic [2:0] bank_of(input [10:0] a);
    bank_of = {^(a & CLASS2), ^(a & CLASS1), ^(a & CLASS0)};
  endfunction

  function automatic [1:0] next_residue(input [1:0] r);
    next_residue = (r == 2'd2) ? 2'd0 : r + 2'd1;
  endfunction

  function automatic residue_bit(input [2:0] bits, input [1:0] r);
    residue_bit = (r == 2'd0) ? bits[0] : (r == 2'd1) ? bits[1] : bits[2];
  endfunction

  // Stage traversal: bits of s fill every position but e and the two low
  // positions of the other residues, which then set the bank to {lane, t1, t0}.
  function automatic [10:0] fft_base(input [8:0] s, input [3:0] e, input [1:0] e_residue);
    reg [10:0] a;
    integer    j;
    begin
      a = 11'd0;
      for (j = 3; j < 11; j = j + 1) begin
        if (j < e)
          a[j] = s[j-2];
        else if (j > e)
          a[j] = s[j-3];
      end
      if (e >= 4'd3)
        a[{2'b00, e_residue}] = s[0];
      fft_base = a;
    end
  endfunction

  function automatic [10:0] fft_address(input [10:0] base, input [2:0] parity, input t0, input t1,
                                        input lane_bit, input [3:0] e, input [1:0] e_residue);
    reg [10:0] a;
    reg [1:0]  f;
    reg [1:0]  g;
    begin
      a = base;
      f = next_residue(e_residue);
      g = next_residue(f);
      a[e] = t0 ^ residue_bit(parity, e_residue);
      a[{2'b00, f}] = t1 ^ residue_bit(parity, f);
      a[{2'b00, g}] = lane_bit ^ residue_bit(parity, g);
      fft_address = a;
    end
  endfunction

  function automatic [2:0] fft_bank(input t0, input t1, input lane_bit, input [1:0] e_residue);
    case (e_residue)
      2'd0:    fft_bank = {lane_bit, t1, t0};
      2'd1:    fft_bank = {t1, t0, lane_bit};
      default: fft_bank = {t0, lane_bit, t1};
    endcase
  endfunction

  // Transpose word order: kk fills the bits from 3 upwards around the region bits
  function automatic [10:0] transpose_base(input [4:0] kk, input [2:0] region, input [3:0] top);
    reg [10:0] a;
    integer    j;
    begin
      a = 11'd0;
      for (j = 3; j < 11; j = j + 1) begin
        if (j + 3 < {28'd0, top})
          a[j] = kk[j-3];
        else if (j >= {28'd0, top})
          a[j] = kk[j-6];
        else if (j + 3 == {28'd0, top})
          a[j] = region[0];
        else if (j + 2 == {28'd0, top})
          a[j] = region[1];
        else
          a[j] = region[2];
      end
      transpose_base = a;
    end
  endfunction

  // Spectral traversal: bank bit 1 from t1, bank bit 2 from the lane
  function automatic [10:0] spectral_base(input [9:0] s);
    reg [10:0] a;
    integer    j;
    begin
      a = 11'd0;
      a[0] = s[0];
      for (j = 3; j < 11; j = j + 1)
        a[j] = s[j-2];
      spectral_base = a;
    end
  endfunction

  // (i mod h) * 32 / h with h = 2^stage
  function automatic [5:0] twiddle(input [3:0] i, input [2:0] stage);
    reg [9:0] w;
    begin
      w = {6'd0, i} << (3'd5 - stage);
      twiddle = {1'b0, w[4:0]};
    end
  endfunction

  // COMMAND STATE
  reg  [1:0]  state;
  reg  [3:0]  c_op;
  reg         c_grid;
  reg         c_inverse;
  reg  [1:0]  c_axis;
  reg  [2:0]  c_stage;
  reg  [2:0]  c_size;
  reg         c_within;
  reg  [3:0]  c_e;
  reg  [1:0]  c_e_residue;
  reg  [3:0]  c_n;
  reg  [3:0]  c_top;
  reg  [11:0] c_last;
  reg  [11:0] t;
  reg         prev_fft;
  reg         prev_grid;
  reg         prev_inverse;

  wire [3:0] new_op      = cmd[3:0];
  wire       new_grid    = cmd[4];
  wire       new_inverse = cmd[5];
  wire [1:0] new_axis    = cmd[7:6];
  wire [2:0] new_stage   = cmd[10:8];
  wire [2:0] new_size    = cmd[13:11];
  wire [3:0] new_mx      = new_size[0] ? 4'd4 : 4'd3;
  wire [3:0] new_ly      = new_size[1] ? 4'd5 : 4'd4;
  wire [3:0] new_pz      = new_size[2] ? 4'd2 : 4'd1;
  wire [3:0] new_top     = new_mx + new_ly;
  wire [3:0] new_n       = new_top + new_pz;

  reg  [3:0]  new_e;
  reg  [1:0]  new_e_residue;
  reg  [11:0] new_last;

  always @* begin
    case (new_axis)
      2'd0:    new_e = (new_stage == 3'd0) ? 4'd0 : {1'b0, new_stage} - 4'd1;
      2'd1:    new_e = new_mx + {1'b0, new_stage};
      default: new_e = ({1'b0, new_stage} < new_pz) ? new_top + {1'b0, new_stage}
                                                    : new_top - 4'd3 + {1'b0, new_stage} - new_pz;
    endcase
    case (new_e)
      4'd0, 4'd3, 4'd6, 4'd9: new_e_residue = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: new_e_residue = 2'd1;
      default: new_e_residue = 2'd2;
    endcase
    case (new_op)
      OP_LOAD:                            new_last = (12'd1 << (new_n - 4'd1)) - 12'd1;
      OP_G_LOAD, OP_UNLOAD:               new_last = (12'd1 << (new_n - 4'd2)) - 12'd1;
      OP_FFT:                             new_last = (12'd1 << (new_n - ((LANES == 1) ? 4'd0 : 4'd1))) - 12'd1;
      OP_TRANSPOSE:                       new_last = (12'd1 << new_n) - 12'd1;
      default:                            new_last = (12'd1 << (new_n + ((LANES == 1) ? 4'd1 : 4'd0))) - 12'd1;
    endcase
  end

  wire accept     = cmd_valid && (new_op != 4'd0) && (new_op <= OP_UNLOAD);
  wire follow_on  = (new_op == OP_FFT) && prev_fft && (new_grid != prev_grid) && (new_inverse == prev_inverse);
  wire writes_pending;

  wire stream_op  = (c_op == OP_FFT) || (c_op == OP_TRANSPOSE) || (c_op == OP_PHASE_B) ||
                    (c_op == OP_INFLUENCE) || (c_op == OP_PHASE_A);
  wire lane_op_on = (c_op == OP_FFT) || (c_op == OP_PHASE_B) || (c_op == OP_INFLUENCE) || (c_op == OP_PHASE_A);
  wire beat_in    = (state == RUN) && ((c_op == OP_LOAD) || (c_op == OP_G_LOAD)) && gin_valid;
  wire beat_out   = (state == RUN) && (c_op == OP_UNLOAD) && pout_ready;
  wire advance    = ((state == RUN) && stream_op) || beat_in || beat_out;
  wire finish     = advance && (t == c_last);

  always @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      c_op         <= 4'd0;
      prev_fft     <= 1'b0;
      prev_grid    <= 1'b0;
      prev_inverse <= 1'b0;
      seq_done     <= 1'b0;
    end else begin
      seq_done <= finish;
      case (state)
        IDLE:
          if (accept) begin
            state <= (follow_on || !writes_pending) ? RUN : WAIT;
            c_op  <= new_op;
          end
        WAIT:
          if (!writes_pending)
            state <= RUN;
        default:
          if (finish) begin
            state        <= IDLE;
            prev_fft     <= (c_op == OP_FFT);
            prev_grid    <= c_grid;
            prev_inverse <= c_inverse;
          end
      endcase
    end
  end

  always @(posedge clk) begin
    if ((state == IDLE) && accept) begin
      c_grid      <= new_grid;
      c_inverse   <= new_inverse;
      c_axis      <= new_axis;
      c_stage     <= new_stage;
      c_size      <= new_size;
      c_within    <= (new_axis == 2'd0) && (new_stage == 3'd0);
      c_e         <= new_e;
      c_e_residue <= new_e_residue;
      c_n         <= new_n;
      c_top       <= new_top;
      c_last      <= new_last;
    end
  end

  reg  [11:0] t_next;

  always @* begin
    if ((state == IDLE) && accept)
      t_next = 12'd0;
    else if (advance)
      t_next = t + 12'd1;
    else
      t_next = t;
  end

  always @(posedge clk)
    t <= t_next;

  // ADDRESS GENERATION
  wire [9:0]  s_all = t[11:2];
  wire [9:0]  s_fft_mask = (10'd1 << (c_n - 4'd3)) - 10'd1;
  wire [9:0]  s_spectral_mask = (10'd1 << (c_n - 4'd2)) - 10'd1;
  wire [15:0] t_wide = {4'd0, t};
  wire        fft_lane_top = t_wide[c_n - 4'd1];
  wire        spectral_lane_top = t_wide[c_n];
  wire [9:0]  s_fft = (LANES == 1) ? (s_all & s_fft_mask) : s_all;
  wire [9:0]  s_spectral = (LANES == 1) ? (s_all & s_spectral_mask) : s_all;

  // transpose round and word
  wire [11:0] k_mask = (12'd1 << (c_n - 4'd3)) - 12'd1;
  wire [11:0] k_word = t & k_mask;
  wire [11:0] round_count = t >> (c_n - 4'd3);
  wire [2:0]  round = round_count[2:0];
  wire [10:0] xfer_base_own = transpose_base(k_word[7:3], slice_id ^ round, c_top);
  wire [10:0] xfer_base_round = transpose_base(k_word[7:3], round, c_top);
  wire [10:0] xfer_address = xfer_base_own | {8'd0, k_word[2:0] ^ bank_of(xfer_base_round)};
  wire [2:0]  xfer_bank = k_word[2:0] ^ bank_of(transpose_base(5'd0, slice_id, c_top));

  wire [10:0] fft_base_address = fft_base(s_fft[8:0], c_e, c_e_residue);
  wire [2:0]  fft_parity = bank_of(fft_base_address);
  wire        fft_swap = !c_within && residue_bit(fft_parity, c_e_residue);
  wire [10:0] spectral_base_address = spectral_base(s_spectral);
  wire [2:0]  spectral_parity = bank_of(spectral_base_address);

  // with one lane, the top bit of the stream count stands for the lane number
  wire [LANES-1:0] fft_lane_bit;
  wire [LANES-1:0] spectral_lane_bit;

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane_bit
      assign fft_lane_bit[l]      = (LANES == 1) ? fft_lane_top : l[0];
      assign spectral_lane_bit[l] = (LANES == 1) ? spectral_lane_top : l[0];
    end
  endgenerate

  // load and unload beats
  wire [11:0] beat_mask = (12'd1 << (c_n - 4'd2)) - 12'd1;
  wire [11:0] beat_word = t & beat_mask;
  wire [11:0] next_beat_word = t_next & beat_mask;

  // The next grid-in beat's row, grid and pair selects wait in registers,
  // because its words must be steered in the cycle in which it arrives.
  reg  [7:0]      load_row;
  reg             load_grid;

  always @(posedge clk) begin
    load_row  <= next_beat_word[8:1];
    load_grid <= |(t_next & ~beat_mask);
  end

  reg  [3:0]             n_rd_valid;
  reg                    n_rd_grid;
  reg                    n_rd_unload;
  reg                    n_rd_transpose;
  reg  [3:0][10:0]       n_rd_address;
  reg  [3:0][2:0]        n_rd_bank;
  reg  [LANES-1:0]       n_g_rd_valid;
  reg  [LANES-1:0]       n_lane_valid;
  reg  [2:0]             n_lane_op;
  reg                    n_lane_first;
  reg  [LANES-1:0][1:0]  n_tap;
  reg  [LANES-1:0]       n_write;
  reg                    n_write_grid;
  reg                    n_xfer_write;
  reg  [1:0]             n_kind;

  always @* begin
    n_rd_valid     = 4'd0;
    n_rd_grid      = c_grid;
    n_rd_unload    = 1'b0;
    n_rd_transpose = 1'b0;
    n_rd_address   = '0;
    n_rd_bank      = '0;
    n_g_rd_valid   = '0;
    n_lane_valid   = '0;
    n_lane_op      = LANE_DIF_PAIR;
    n_lane_first   = 1'b0;
    n_tap          = {LANES{TAP_NORMAL}};
    n_write        = '0;
    n_write_grid   = c_grid;
    n_xfer_write   = 1'b0;
    n_kind         = KIND_FFT;
    if (state == RUN) begin
      case (c_op)
        OP_FFT: begin
          for (int l = 0; l < LANES; l++) begin
            n_rd_address[l] = fft_address(fft_base_address, fft_parity, t[0], t[1], fft_lane_bit[l],
                                          c_e, c_e_residue);
            n_rd_bank[l]    = fft_bank(t[0], t[1], fft_lane_bit[l], c_e_residue);
            n_rd_valid[l]   = 1'b1;
            n_lane_valid[l] = 1'b1;
            n_write[l]      = 1'b1;
            if (fft_swap)
              n_tap[l] = t[0] ? TAP_SWAP_SECOND : TAP_SWAP_FIRST;
          end
          n_lane_op    = c_within ? (c_inverse ? LANE_DIT_WORD : LANE_DIF_WORD)
                                  : (c_inverse ? LANE_DIT_PAIR : LANE_DIF_PAIR);
          n_lane_first = !c_within && !t[0];
        end
        OP_TRANSPOSE: begin
          n_rd_address[0] = xfer_address;
          n_rd_bank[0]    = xfer_bank;
          n_rd_valid[0]   = 1'b1;
          n_rd_transpose  = 1'b1;
          n_xfer_write    = 1'b1;
        end
        OP_PHASE_B, OP_INFLUENCE, OP_PHASE_A: begin
          for (int l = 0; l < LANES; l++) begin
            n_rd_address[l] = spectral_base_address | {8'd0, spectral_lane_bit[l] ^ spectral_parity[2],
                                                       t[1] ^ spectral_parity[1], 1'b0};
            n_rd_bank[l]    = {spectral_lane_bit[l], t[1], spectral_parity[0]};
            n_rd_valid[l]   = (c_op == OP_INFLUENCE) || !t[0];
            n_lane_valid[l] = n_rd_valid[l];
            n_write[l]      = !t[0];
            n_g_rd_valid[l] = (c_op == OP_INFLUENCE) && (t[1:0] == 2'd0);
          end
          n_rd_grid    = (c_op == OP_PHASE_B) || ((c_op == OP_INFLUENCE) && t[0]);
          n_write_grid = (c_op != OP_INFLUENCE);
          n_lane_op    = (c_op == OP_INFLUENCE) ? LANE_INFLUENCE : LANE_PHASE;
          n_lane_first = (c_op == OP_INFLUENCE) && !t[0];
          n_kind       = (c_op == OP_PHASE_B) ? KIND_PHASE_B :
                         (c_op == OP_INFLUENCE) ? KIND_INFLUENCE : KIND_PHASE_A;
        end
        OP_UNLOAD: begin
          for (int j = 0; j < 4; j++) begin
            n_rd_address[j] = {beat_word[8:0], j[1:0]};
            n_rd_bank[j]    = bank_of({beat_word[8:0], j[1:0]});
          end
          n_rd_valid  = {4{pout_ready}};
          n_rd_unload = pout_ready;
        end
        default: ;
      endcase
    end
  end

  // STAGE 0
  reg  [LANES-1:0]        m0_valid;
  reg  [2:0]              m0_op;
  reg                     m0_first;
  reg  [LANES-1:0][1:0]   m0_tap;
  reg  [LANES-1:0][10:0]  m0_address;
  reg                     m0_conj;
  reg  [1:0]              m0_kind;
  reg  [1:0]              m0_axis;
  reg  [2:0]              m0_stage;
  reg  [2:0]              m0_size;
  reg  [LANES-1:0]        m0_write;
  reg                     m0_write_grid;
  reg                     m0_xfer_write;

  always @(posedge clk) begin
    if (!rst_n) begin
      rd_valid      <= 4'd0;
      rd_unload     <= 1'b0;
      rd_transpose  <= 1'b0;
      g_rd_valid    <= '0;
      m0_valid      <= '0;
      m0_write      <= '0;
      m0_xfer_write <= 1'b0;
    end else begin
      rd_valid      <= n_rd_valid;
      rd_unload     <= n_rd_unload;
      rd_transpose  <= n_rd_transpose;
      g_rd_valid    <= n_g_rd_valid;
      m0_valid      <= n_lane_valid;
      m0_write      <= n_write;
      m0_xfer_write <= n_xfer_write;
    end
  end

  always @(posedge clk) begin
    rd_grid       <= n_rd_grid;
    m0_op         <= n_lane_op;
    m0_first      <= n_lane_first;
    m0_tap        <= n_tap;
    m0_conj       <= c_inverse;
    m0_kind       <= n_kind;
    m0_axis       <= c_axis;
    m0_stage      <= c_stage;
    m0_size       <= c_size;
    m0_write_grid <= n_write_grid;
    for (int j = 0; j < 4; j++) begin
      rd_bank[j] <= n_rd_bank[j];
      rd_row[j]  <= n_rd_address[j][10:3];
    end
    for (int l = 0; l < LANES; l++) begin
      m0_address[l] <= n_rd_address[l];
      g_rd_bank[l]  <= {n_rd_address[l][2], n_rd_address[l][0]};
      g_rd_row[l]   <= n_rd_address[l][10:3];
    end
  end

  // STAGE 1: twiddle angles
  wire [3:0] m0_mx  = m0_size[0] ? 4'd4 : 4'd3;
  wire [3:0] m0_top = m0_mx + (m0_size[1] ? 4'd5 : 4'd4);

  reg  [LANES-1:0][5:0] n_angle0;
  reg  [LANES-1:0][5:0] n_angle1;

  always @* begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0]  y_position;
      logic [10:0] z_field;
      logic [3:0]  z_position;
      y_position = m0_size[0] ? m0_address[l][7:4] : m0_address[l][6:3];
      z_field    = m0_address[l] >> (m0_top - 4'd3);
      z_position = m0_size[2] ? {z_field[1], z_field[0], z_field[4], z_field[3]}
                              : {z_field[2], z_field[1], z_field[0], z_field[3]};
      case (m0_axis)
        2'd0: begin
          n_angle0[l] = twiddle({m0_address[l][2:0], 1'b0}, m0_stage);
          n_angle1[l] = twiddle({m0_address[l][2:0], 1'b1}, m0_stage);
        end
        2'd1: begin
          n_angle0[l] = twiddle(y_position, m0_stage);
          n_angle1[l] = n_angle0[l];
        end
        default: begin
          n_angle0[l] = twiddle(z_position, m0_stage);
          n_angle1[l] = n_angle0[l];
        end
      endcase
    end
  end

  // LANE CONTROL PIPELINE, stages 1 to 5
  reg  [LANES-1:0]        m_valid    [1:5];
  reg  [2:0]              m_op       [1:5];
  reg                     m_first    [1:5];
  reg  [LANES-1:0][1:0]   m_tap      [1:5];
  reg                     m_conj     [1:5];
  reg  [1:0]              m_kind     [1:5];
  reg  [LANES-1:0][5:0]   m_angle0   [1:5];
  reg  [LANES-1:0][5:0]   m_angle1   [1:5];
  reg  [LANES-1:0][10:0]  m_address  [1:3];
  reg  [2:0]              m_size     [1:3];
  reg  [LANES-1:0]        m_g_load   [1:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++)
        m_valid[k] <= '0;
    end else begin
      m_valid[1] <= m0_valid;
      for (int k = 2; k <= 5; k++)
        m_valid[k] <= m_valid[k-1];
    end
  end

  always @(posedge clk) begin
    m_op[1]      <= m0_op;
    m_first[1]   <= m0_first;
    m_tap[1]     <= m0_tap;
    m_conj[1]    <= m0_conj;
    m_kind[1]    <= m0_kind;
    m_angle0[1]  <= n_angle0;
    m_angle1[1]  <= n_angle1;
    m_address[1] <= m0_address;
    m_size[1]    <= m0_size;
    m_g_load[1]  <= g_rd_valid;
    for (int k = 2; k <= 5; k++) begin
      m_op[k]     <= m_op[k-1];
      m_first[k]  <= m_first[k-1];
      m_tap[k]    <= m_tap[k-1];
      m_conj[k]   <= m_conj[k-1];
      m_kind[k]   <= m_kind[k-1];
      m_angle0[k] <= m_angle0[k-1];
      m_angle1[k] <= m_angle1[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      m_address[k] <= m_address[k-1];
      m_size[k]    <= m_size[k-1];
      m_g_load[k]  <= m_g_load[k-1];
    end
  end

  assign spectral_kind    = m_kind[5];
  assign spectral_size    = m_size[3];
  assign spectral_address = m_address[3];
  assign spectral_g_load  = m_g_load[3];
  assign lane_rd_tap      = m_tap[5];
  assign lane_valid       = m_valid[5];
  assign lane_first       = {LANES{m_first[5]}};
  assign lane_conj        = m_conj[5];
  assign lane_spectral    = (m_kind[5] != KIND_FFT);
  assign lane_angle0      = m_angle0[5];
  assign lane_angle1      = m_angle1[5];

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane_op
      assign lane_op[l] = m_op[5];
    end
  endgenerate

  // WRITE-ADDRESS DELAY LINE, stages 1 to L
  reg  [LANES-1:0]        d_write      [1:L];
  reg                     d_xfer_write [1:LT];
  reg                     d_grid       [1:L];
  reg  [LANES-1:0][2:0]   d_bank       [1:L-1];
  reg  [LANES-1:0][7:0]   d_row        [1:L];
  reg  [LANES-1:0][1:0]   d_tap        [1:L];

  reg  [LANES-1:0][2:0]   r0_lane_bank;
  reg  [LANES-1:0][7:0]   r0_lane_row;

  always @* begin
    for (int l = 0; l < LANES; l++) begin
      r0_lane_bank[l] = rd_bank[l];
      r0_lane_row[l]  = rd_row[l];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= L; k++)
        d_write[k] <= '0;
      for (int k = 1; k <= LT; k++)
        d_xfer_write[k] <= 1'b0;
    end else begin
      d_write[1]      <= m0_write;
      d_xfer_write[1] <= m0_xfer_write;
      for (int k = 2; k <= L; k++)
        d_write[k] <= d_write[k-1];
      for (int k = 2; k <= LT; k++)
        d_xfer_write[k] <= d_xfer_write[k-1];
    end
  end

  always @(posedge clk) begin
    d_grid[1] <= m0_write_grid;
    d_bank[1] <= r0_lane_bank;
    d_row[1]  <= r0_lane_row;
    d_tap[1]  <= m0_tap;
    for (int k = 2; k <= L; k++) begin
      d_grid[k] <= d_grid[k-1];
      d_row[k]  <= d_row[k-1];
      d_tap[k]  <= d_tap[k-1];
    end
    for (int k = 2; k <= L - 1; k++)
      d_bank[k] <= d_bank[k-1];
  end

  // drain: the next read must reach the banks after the last write
  reg pending_lane;
  reg pending_xfer;

  always @* begin
    pending_lane = |m0_write;
    pending_xfer = m0_xfer_write;
    for (int k = 1; k <= L - 2; k++)
      pending_lane = pending_lane | (|d_write[k]);
    for (int k = 1; k <= LT - 2; k++)
      pending_xfer = pending_xfer | d_xfer_write[k];
  end

  assign writes_pending = pending_lane || pending_xfer;

  // WRITE PORTS
  // Pair selects leave registers as one-hot words, because each fans out to a
  // 128-bit write bus mux in the crossbar.
  reg             load_phase;
  reg  [3:0][7:0] load_pair;
  reg  [LANES-1:0][7:0] lane_pair;
  reg  [7:0]      xfer_pair;

  always @(posedge clk) begin
    if (!rst_n)
      load_phase <= 1'b0;
    else if ((state == IDLE) && accept)
      load_phase <= (new_op == OP_LOAD);
    else if (finish)
      load_phase <= 1'b0;
  end

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      load_pair[j] <= 8'd1 << bank_of({next_beat_word[8:0], j[1:0]});
    for (int l = 0; l < LANES; l++)
      lane_pair[l] <= d_write[L-1][l] ? (8'd1 << d_bank[L-1][l]) : 8'd0;
    xfer_pair <= d_xfer_write[LT-1] ? (8'd1 << d_bank[LT-1][0]) : 8'd0;
  end

  wire            load_write = load_phase && gin_valid;
  wire            xfer_write = d_xfer_write[LT];
  reg  [3:0][7:0] n_wr_pair;
  reg  [3:0][7:0] n_wr_row;

  always @* begin
    for (int j = 0; j < 4; j++) begin
      n_wr_pair[j] = load_write ? load_pair[j] : 8'd0;
      n_wr_row[j]  = load_row;
      if (j < LANES) begin
        n_wr_pair[j] = n_wr_pair[j] | lane_pair[j];
        if (!load_phase)
          n_wr_row[j] = d_row[L][j];
      end
      if (j == 0) begin
        n_wr_pair[j] = n_wr_pair[j] | xfer_pair;
        if (xfer_write)
          n_wr_row[j] = d_row[LT][0];
      end
    end
  end

  assign wr_pair      = n_wr_pair;
  assign wr_grid      = load_phase ? load_grid : xfer_write ? d_grid[LT] : d_grid[L];
  assign wr_load      = load_phase;
  assign wr_transpose = xfer_write;
  assign wr_row       = n_wr_row;
  assign wr_tap       = d_tap[L];

  assign g_wr_valid   = beat_in && (c_op == OP_G_LOAD);
  assign g_wr_a2      = t[0];
  assign g_wr_row     = t[8:1];

  // CLOCK ENABLES
  reg pipe_busy;

  always @* begin
    pipe_busy = writes_pending | (|m0_valid);
    for (int k = 1; k <= 5; k++)
      pipe_busy = pipe_busy | (|m_valid[k]);
    for (int k = 1; k <= L; k++)
      pipe_busy = pipe_busy | (|d_write[k]);
  end

  wire spectral_op = (c_op == OP_PHASE_B) || (c_op == OP_INFLUENCE) || (c_op == OP_PHASE_A);

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_clk_en     <= 1'b0;
      spectral_clk_en <= 1'b0;
    end else begin
      lane_clk_en     <= ((state != IDLE) && lane_op_on) || (lane_clk_en && pipe_busy);
      spectral_clk_en <= ((state != IDLE) && spectral_op) || (spectral_clk_en && pipe_busy);
    end
  end

  // PROTOCOL CHECKS
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(cmd_valid && (state != IDLE)))
        else $error("slice command while the previous one is still issuing reads");
      assert (!(gin_valid && !beat_in))
        else $error("grid-in beat outside a load or influence load");
    end
  end

endmodule
