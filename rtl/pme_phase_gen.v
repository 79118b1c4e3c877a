// Phase index of the half-cell factor for both bins of a word in the transposed layout.
module pme_phase_gen (
  input  wire        clk,
  input  wire [2:0]  slice_id,
  input  wire [2:0]  size,      // {nz32, ny32, nx32}
  input  wire [10:0] address,
  output reg  [5:0]  phase0,
  output reg  [5:0]  phase1
);

  // A signed index of l bits counts 32 / 2^l turns per step, so its term is
  // the index sign-extended to six bits after a shift by 5 - l.
  wire [3:0]  mx  = size[0] ? 4'd4 : 4'd3;
  wire [3:0]  top = mx + (size[1] ? 4'd5 : 4'd4);

  // x = 2m + e, kx = bitrev(x), so the bin bit e is the sign of kx
  wire [3:0]  m        = address[3:0];
  wire [5:0]  x_term0  = size[0] ? {2'b00, m[0], m[1], m[2], m[3]} : {2'b00, m[0], m[1], m[2], 1'b0};
  wire [5:0]  x_term1  = size[0] ? {2'b11, m[0], m[1], m[2], m[3]} : {2'b11, m[0], m[1], m[2], 1'b0};

  // y = slice_id * R + yo
  wire [10:0] y_field  = address >> mx;
  wire [4:0]  ky       = size[1] ? {y_field[0], y_field[1], slice_id[0], slice_id[1], slice_id[2]}
                                 : {y_field[0], slice_id[0], slice_id[1], slice_id[2], 1'b0};
  wire [5:0]  y_term   = {ky[4], ky};

  // z = j * P + zl, with j in the region bits and zl above them
  wire [10:0] z_field  = address >> (top - 4'd3);
  wire [4:0]  kz       = size[2] ? {z_field[3], z_field[4], z_field[0], z_field[1], z_field[2]}
                                 : {z_field[3], z_field[0], z_field[1], z_field[2], 1'b0};
  wire [5:0]  z_term   = {kz[4], kz};

  reg  [5:0]  x_term0_q;
  reg  [5:0]  x_term1_q;
  reg  [5:0]  yz_term_q;

  always @(posedge clk) begin
    x_term0_q <= x_term0;
    x_term1_q <= x_term1;
    yz_term_q <= y_term + z_term;
  end

  always @(posedge clk) begin
    phase0 <= x_term0_q + yz_term_q;
    phase1 <= x_term1_q + yz_term_q;
  end

endmodule
