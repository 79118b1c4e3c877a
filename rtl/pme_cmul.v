// Four-stage complex multiplier of a bin by an 18-bit coefficient, rounded and saturated.
module pme_cmul (
  input  wire        clk,
  input  wire [31:0] operand_re,
  input  wire [31:0] operand_im,
  input  wire [17:0] coefficient_re,
  input  wire [17:0] coefficient_im,        // at most 2^16 in magnitude
  input  wire        coefficient_unsigned,  // real part is a G mantissa, imaginary part zero
  input  wire [3:0]  shift,                 // G shift, rounding at 17 + shift
  output reg  [31:0] product_re,
  output reg  [31:0] product_im
);

  // Each partial-product row carries its sign as an inverted top bit. The 19
  // rows of a part leave -(2 (2^32 + 2^34 + ... + 2^48) + 2^50) behind,
  // which this constant restores modulo 2^51.
  localparam [50:0] SIGN_FIX = 51'h1_5556_0000_0000;

  // FUNCTIONS
  function [2:0] booth_digit;  // {neg, two, one}
    input [2:0] bits;
    begin
      booth_digit[0] = bits[1] ^ bits[0];
      booth_digit[1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      booth_digit[2] = bits[2];
    end
  endfunction

  function [50:0] booth_row;
    input [31:0] multiplicand;
    input        one;
    input        two;
    input        neg;
    input        carry_in;  // neg of the row below, placed in this row's empty low bits
    input integer weight;
    reg   [32:0] multiple;
    reg   [32:0] selected;
    reg   [50:0] row;
    begin
      multiple = one ? {multiplicand[31], multiplicand} : (two ? {multiplicand, 1'b0} : 33'd0);
      selected = multiple ^ {33{neg}};
      row = {18'd0, ~selected[32], selected[31:0]} << weight;
      if (weight >= 2)
        row[weight - 2] = carry_in;
      booth_row = row;
    end
  endfunction

  function [101:0] compress;  // {carry, sum} of three rows
    input [50:0] a;
    input [50:0] b;
    input [50:0] c;
    begin
      compress[50:0] = a ^ b ^ c;
      compress[101:51] = {(a[49:0] & b[49:0]) | (a[49:0] & c[49:0]) | (b[49:0] & c[49:0]), 1'b0};
    end
  endfunction

  // Ten rows in five levels of carry-save adders. The grouping leaves the
  // carry row's bits 4:0 at zero, so they are not stored.
  function [101:0] reduce_rows;  // {carry, sum}
    input [509:0] rows;
    reg   [101:0] level1_a;
    reg   [101:0] level1_b;
    reg   [101:0] level1_c;
    reg   [101:0] level2_a;
    reg   [101:0] level2_b;
    reg   [101:0] level3;
    reg   [101:0] level4;
    begin
      level1_a = compress(rows[50:0], rows[101:51], rows[203:153]);
      level1_b = compress(rows[152:102], rows[254:204], rows[305:255]);
      level1_c = compress(rows[356:306], rows[407:357], rows[458:408]);
      level2_a = compress(level1_a[50:0], level1_a[101:51], level1_b[50:0]);
      level2_b = compress(level1_b[101:51], level1_c[50:0], level1_c[101:51]);
      level3 = compress(level2_a[50:0], level2_a[101:51], level2_b[50:0]);
      level4 = compress(level3[50:0], level3[101:51], level2_b[101:51]);
      reduce_rows = compress(level4[50:0], level4[101:51], rows[509:459]);
    end
  endfunction

  // Rows of digits 0 to 8, and a tenth row with digit 9 of the real coefficient.
  // The imaginary coefficient has no digit 9, so its tenth row holds only the
  // negation bit of digit 8.
  function [509:0] product_rows;
    input [31:0] multiplicand;
    input [8:0]  one;
    input [8:0]  two;
    input [8:0]  neg;
    input        tenth_digit;
    input        top_one;
    integer      digit;
    begin
      product_rows[50:0] = booth_row(multiplicand, one[0], two[0], neg[0], 1'b0, 0);
      for (digit = 1; digit < 9; digit = digit + 1)
        product_rows[51 * digit +: 51] = booth_row(multiplicand, one[digit], two[digit], neg[digit], neg[digit - 1], 2 * digit);
      if (tenth_digit)
        product_rows[509:459] = booth_row(multiplicand, top_one, 1'b0, 1'b0, neg[8], 18);
      else
        product_rows[509:459] = {34'd0, neg[8], 16'd0};
    end
  endfunction

  // STAGE 1: OPERANDS AND BOOTH DIGITS
  wire [18:0] real_bits;  // coefficient with the implicit zero below bit 0
  wire [18:0] imag_bits;

  assign real_bits = {coefficient_re, 1'b0};
  assign imag_bits = {coefficient_im, 1'b0};

  reg  [31:0] operand_re_q;
  reg  [31:0] operand_im_q;
  reg  [8:0]  real_one;
  reg  [8:0]  real_two;
  reg  [8:0]  real_neg;
  reg         real_top;  // digit 9, +1 for the top bit of an unsigned mantissa
  reg  [8:0]  imag_one;
  reg  [7:0]  imag_two;  // digit 8 of a coefficient within 2^16 is never 2 or -2
  reg  [8:0]  imag_neg;
  reg         unsigned_q;
  reg  [3:0]  shift_q;

  integer index;
  always @(posedge clk) begin
    operand_re_q <= operand_re;
    operand_im_q <= operand_im;
    for (index = 0; index < 9; index = index + 1)
      {real_neg[index], real_two[index], real_one[index]} <= booth_digit(real_bits[2 * index +: 3]);
    for (index = 0; index < 8; index = index + 1)
      {imag_neg[index], imag_two[index], imag_one[index]} <= booth_digit(imag_bits[2 * index +: 3]);
    {imag_neg[8], imag_one[8]} <= {imag_bits[18], imag_bits[17] ^ imag_bits[16]};
    real_top <= coefficient_unsigned & coefficient_re[17];
    unsigned_q <= coefficient_unsigned;
    shift_q <= shift;
  end

  // STAGE 2: PARTIAL PRODUCTS TO CARRY-SAVE
  // The subtracted product of the imaginary parts takes every digit negated.
  wire [101:0] tree_re_re;
  wire [101:0] tree_im_im;
  wire [101:0] tree_re_im;
  wire [101:0] tree_im_re;

  assign tree_re_re = reduce_rows(product_rows(operand_re_q, real_one, real_two, real_neg, 1'b1, real_top));
  assign tree_im_im = reduce_rows(product_rows(operand_im_q, imag_one, {1'b0, imag_two}, ~imag_neg, 1'b0, 1'b0));
  assign tree_re_im = reduce_rows(product_rows(operand_re_q, imag_one, {1'b0, imag_two}, imag_neg, 1'b0, 1'b0));
  assign tree_im_re = reduce_rows(product_rows(operand_im_q, real_one, real_two, real_neg, 1'b1, real_top));

  // Products of the imaginary coefficient end at bit 48.
  reg  [50:0] re_re_sum;
  reg  [50:5] re_re_carry;
  reg  [48:0] im_im_sum;
  reg  [48:5] im_im_carry;
  reg  [48:0] re_im_sum;
  reg  [48:5] re_im_carry;
  reg  [50:0] im_re_sum;
  reg  [50:5] im_re_carry;
  reg         unsigned_q2;
  reg  [3:0]  shift_q2;

  always @(posedge clk) begin
    re_re_sum <= tree_re_re[50:0];
    re_re_carry <= tree_re_re[101:56];
    im_im_sum <= tree_im_im[48:0];
    im_im_carry <= tree_im_im[99:56];
    re_im_sum <= tree_re_im[48:0];
    re_im_carry <= tree_re_im[99:56];
    im_re_sum <= tree_im_re[50:0];
    im_re_carry <= tree_im_re[101:56];
    unsigned_q2 <= unsigned_q;
    shift_q2 <= shift_q;
  end

  // STAGE 3: CARRY-PROPAGATE SUM WITH ROUNDING
  // Only bits 50:16 go on, because every result is shifted right by at least 16.
  wire [50:0] round_const;
  wire [50:0] sum_re;
  wire [50:0] sum_im;

  assign round_const = unsigned_q2 ? (51'd1 << (5'd16 + {1'b0, shift_q2})) : (51'd1 << 15);
  assign sum_re = re_re_sum + {re_re_carry, 5'd0} + {2'd0, im_im_sum} + {2'd0, im_im_carry, 5'd0} + round_const + SIGN_FIX;
  assign sum_im = {2'd0, re_im_sum} + {2'd0, re_im_carry, 5'd0} + im_re_sum + {im_re_carry, 5'd0} + round_const + SIGN_FIX;

  reg  [34:0] sum_re_q;
  reg  [34:0] sum_im_q;
  reg  [4:0]  extra_shift;

  always @(posedge clk) begin
    sum_re_q <= sum_re[50:16];
    sum_im_q <= sum_im[50:16];
    extra_shift <= unsigned_q2 ? {1'b0, shift_q2} + 5'd1 : 5'd0;
  end

  // STAGE 4: SHIFT AND SATURATE
  function [31:0] saturate;
    input [34:0] value;
    begin
      if (value[34:31] == 4'b0000 || value[34:31] == 4'b1111)
        saturate = value[31:0];
      else
        saturate = value[34] ? 32'h8000_0000 : 32'h7fff_ffff;
    end
  endfunction

  wire [34:0] shifted_re;
  wire [34:0] shifted_im;

  assign shifted_re = $signed(sum_re_q) >>> extra_shift;
  assign shifted_im = $signed(sum_im_q) >>> extra_shift;

  always @(posedge clk) begin
    product_re <= saturate(shifted_re);
    product_im <= saturate(shifted_im);
  end

endmodule
