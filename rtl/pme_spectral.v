// Coefficient and influence-value selection of the lanes in the spectral sub-passes.
module pme_spectral #(
  parameter LANES = 2
) (
  input  wire                   clk,
  input  wire [2:0]             slice_id,

  // stage 3 of the lane streams
  input  wire [2:0]             size,
  input  wire [LANES-1:0][10:0] address,
  input  wire [LANES-1:0]       g_load,        // the word's G read is one stage ahead of its bus
  input  wire [1:0][127:0]      g_word,        // G pair read buses, stage 4

  // stage 5, with the lane input word
  input  wire [1:0]             kind,          // 1 phase on B, 2 influence, 3 phase on A
  input  wire                   use_spectral,
  input  wire [LANES-1:0][5:0]  fft_angle0,
  input  wire [LANES-1:0][5:0]  fft_angle1,
  input  wire                   fft_conj,
  output wire [LANES-1:0][5:0]  lane_angle0,
  output wire [LANES-1:0][5:0]  lane_angle1,
  output wire [LANES-1:0]       lane_conj,
  output wire [LANES-1:0]       lane_negate,
  output wire [LANES-1:0][31:0] lane_g0,
  output wire [LANES-1:0][31:0] lane_g1
);

  localparam [1:0] KIND_PHASE_B = 2'd1;
  localparam [1:0] KIND_PHASE_A = 2'd3;

  generate
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      wire [5:0] phase0;
      wire [5:0] phase1;

      pme_phase_gen u_phase (
        .clk      (clk),
        .slice_id (slice_id),
        .size     (size),
        .address  (address[l]),
        .phase0   (phase0),
        .phase1   (phase1)
      );

      // The G word read at t[1:0] = 0 serves this word and the lane's next
      // one, in fields 2 a1 and 2 a1 + 1.
      reg         g_load_4;
      reg         g_pair_4;
      reg         field_high_4;
      reg         field_high_5;
      reg [127:0] g_hold;

      always @(posedge clk) begin
        g_load_4     <= g_load[l];
        g_pair_4     <= address[l][2] ^ address[l][0];
        field_high_4 <= address[l][1];
        field_high_5 <= field_high_4;
        if (g_load_4)
          g_hold <= g_word[g_pair_4];
      end

      assign lane_g0[l]     = field_high_5 ? g_hold[95:64] : g_hold[31:0];
      assign lane_g1[l]     = field_high_5 ? g_hold[127:96] : g_hold[63:32];
      assign lane_angle0[l] = use_spectral ? phase0 : fft_angle0[l];
      assign lane_angle1[l] = use_spectral ? phase1 : fft_angle1[l];
      assign lane_conj[l]   = use_spectral ? (kind == KIND_PHASE_A) : fft_conj;
      assign lane_negate[l] = use_spectral && (kind == KIND_PHASE_B);
    end
  endgenerate

endmodule
