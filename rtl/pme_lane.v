// Butterfly lane: DIF and DIT butterflies, phase and influence products.
module pme_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         in_valid,
  input  wire [2:0]   in_op,
  input  wire         in_first,
  input  wire [5:0]   in_angle0,
  input  wire [5:0]   in_angle1,
  input  wire         in_conj,
  input  wire         in_negate,
  input  wire [31:0]  in_g0,
  input  wire [31:0]  in_g1,
  input  wire [127:0] in_word,
  output reg          out_valid,
  output reg  [127:0] out_word
);

  // Cycles from a word at the input to its result at the output. The q' word
  // of a pair follows p' one cycle later.
  localparam integer LANE_LATENCY = 8;

  localparam [2:0] OP_DIF_PAIR = 3'd0;
  localparam [2:0] OP_DIF_WORD = 3'd1;
  localparam [2:0] OP_DIT_PAIR = 3'd2;
  localparam [2:0] OP_DIT_WORD = 3'd3;
  localparam [2:0] OP_PHASE = 3'd4;
  localparam [2:0] OP_INFLUENCE = 3'd5;

  // ROUNDED HALVING
  // (a + b + 1) / 2 always fits 32 bits, and (a - b + 1) / 2 leaves the range
  // only at +2^31, so each saturates only where it can.
  function [31:0] half_sum;
    input [31:0] a;
    input [31:0] b;
    reg   [32:0] total;
    begin
      total = {a[31], a} + {b[31], b} + 33'd1;
      half_sum = total[32:1];
    end
  endfunction

  function [31:0] half_difference;
    input [31:0] a;
    input [31:0] b;
    reg   [33:0] total;
    begin
      total = {{2{a[31]}}, a} - {{2{b[31]}}, b} + 34'd1;
      half_difference = (total[33:32] == 2'b01) ? 32'h7fff_ffff : total[32:1];
    end
  endfunction

  function [63:0] complex_half_sum;
    input [63:0] a;
    input [63:0] b;
    begin
      complex_half_sum = {half_sum(a[63:32], b[63:32]), half_sum(a[31:0], b[31:0])};
    end
  endfunction

  function [63:0] complex_half_difference;
    input [63:0] a;
    input [63:0] b;
    begin
      complex_half_difference = {half_difference(a[63:32], b[63:32]), half_difference(a[31:0], b[31:0])};
    end
  endfunction

  // Angle at which the table is read. c(u) = cos(-u) + i sin(-u), so the
  // table is read at -u, or at u for the conjugate, and a half turn more
  // negates both parts exactly.
  function [5:0] table_angle;
    input [5:0] angle;
    input       conj;
    input       negate;
    begin
      table_angle = (conj ? angle : 6'd0 - angle) ^ {negate, 5'd0};
    end
  endfunction

  // STAGE 1: INPUT REGISTERS
  reg         stage1_valid;
  reg [2:0]   stage1_op;
  reg         stage1_first;
  reg [5:0]   stage1_angle0;
  reg [5:0]   stage1_angle1;
  reg         stage1_conj;
  reg         stage1_negate;
  reg [22:0]  stage1_g0;
  reg [22:0]  stage1_g1;
  reg [127:0] stage1_word;

  always @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      stage1_op <= in_op;
      stage1_first <= in_first;
      stage1_angle0 <= in_angle0;
      stage1_angle1 <= in_angle1;
      stage1_conj <= in_conj;
      stage1_negate <= in_negate;
      stage1_g0 <= in_g0[22:0];
      stage1_g1 <= in_g1[22:0];
      stage1_word <= in_word;
    end
  end

  // DECODE
  // A slot issues its first half one cycle after stage 1: bin 0 of a pair,
  // once q has arrived, or the single word of the other operations. Bin 1 of
  // a pair or of a phase word issues in the cycle after that.
  wire        stage1_dif;
  wire        stage1_dit;
  wire        stage1_word_op;
  wire        stage1_phase;
  wire        stage1_influence;
  wire        stage1_pair;
  wire        stage1_issues;
  wire        stage1_opens;
  wire [3:0]  stage1_shift0;
  wire [3:0]  stage1_shift1;

  assign stage1_dif = (stage1_op == OP_DIF_PAIR) || (stage1_op == OP_DIF_WORD);
  assign stage1_dit = (stage1_op == OP_DIT_PAIR) || (stage1_op == OP_DIT_WORD);
  assign stage1_word_op = (stage1_op == OP_DIF_WORD) || (stage1_op == OP_DIT_WORD);
  assign stage1_phase = (stage1_op == OP_PHASE);
  assign stage1_influence = (stage1_op == OP_INFLUENCE);
  assign stage1_pair = (stage1_op == OP_DIF_PAIR) || (stage1_op == OP_DIT_PAIR) || stage1_influence;
  assign stage1_issues = stage1_valid && (stage1_pair ? stage1_first : (stage1_word_op || stage1_phase));
  assign stage1_opens = stage1_valid && (stage1_pair ? stage1_first : stage1_phase);
  assign stage1_shift0 = stage1_g0[22] ? 4'd15 : stage1_g0[21:18];
  assign stage1_shift1 = stage1_g1[22] ? 4'd15 : stage1_g1[21:18];

  // STAGE 2: BIN 1 OF P
  reg         stage2_opens;
  reg         stage2_dif;
  reg         stage2_dit;
  reg         stage2_phase;
  reg         stage2_influence;
  reg [5:0]   stage2_angle1;
  reg [17:0]  stage2_mantissa1;
  reg [3:0]   stage2_shift1;
  reg [63:0]  stage2_bin1;

  always @(posedge clk) begin
    if (!rst_n)
      stage2_opens <= 1'b0;
    else
      stage2_opens <= stage1_opens;
  end

  always @(posedge clk) begin
    stage2_dif <= stage1_dif;
    stage2_dit <= stage1_dit;
    stage2_phase <= stage1_phase;
    stage2_influence <= stage1_influence;
    stage2_angle1 <= table_angle(stage1_angle1, stage1_conj, stage1_negate);
    stage2_mantissa1 <= stage1_g1[17:0];
    stage2_shift1 <= stage1_shift1;
    stage2_bin1 <= stage1_word[127:64];
  end

  // ISSUE REGISTERS
  // Operands and controls of the half that issues next are selected a cycle
  // ahead, so the issue stage starts from registers. For bin 0 of a pair, q
  // is taken from the input port. The registers hold between slots, which
  // keeps the multiplier quiet in bubbles.
  reg         issue_valid;
  reg         issue_second;
  reg         issue_dif;
  reg         issue_dit;
  reg         issue_word;
  reg         issue_phase;
  reg         issue_influence;
  reg [5:0]   issue_angle;
  reg [17:0]  issue_mantissa;
  reg [3:0]   issue_shift;
  reg [63:0]  bin_a;
  reg [63:0]  bin_b;

  always @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= stage2_opens || stage1_issues;
  end

  always @(posedge clk) begin
    if (stage2_opens) begin
      issue_second <= 1'b1;
      issue_dif <= stage2_dif;
      issue_dit <= stage2_dit;
      issue_word <= 1'b0;
      issue_phase <= stage2_phase;
      issue_influence <= stage2_influence;
      issue_angle <= stage2_angle1;
      issue_mantissa <= stage2_mantissa1;
      issue_shift <= stage2_shift1;
      bin_a <= stage2_bin1;
      bin_b <= stage1_word[127:64];
    end else if (stage1_issues) begin
      issue_second <= 1'b0;
      issue_dif <= stage1_dif;
      issue_dit <= stage1_dit;
      issue_word <= stage1_word_op;
      issue_phase <= stage1_phase;
      issue_influence <= stage1_influence;
      issue_angle <= table_angle(stage1_angle0, stage1_conj, stage1_negate);
      issue_mantissa <= stage1_g0[17:0];
      issue_shift <= stage1_shift0;
      bin_a <= stage1_word[63:0];
      bin_b <= stage1_word_op ? stage1_word[127:64] : in_word[63:0];
    end
  end

  // ISSUE
  wire [63:0] sum_half;
  wire [63:0] difference_half;
  wire [63:0] operand;
  wire [63:0] side;

  assign sum_half = complex_half_sum(bin_a, bin_b);
  assign difference_half = complex_half_difference(bin_a, bin_b);
  assign operand = issue_dit ? bin_b : (issue_phase ? bin_a : difference_half);
  assign side = issue_dif ? sum_half : bin_a;

  // COEFFICIENT
  wire [17:0] cosine;
  wire [17:0] sine;
  wire [17:0] coefficient_re;
  wire [17:0] coefficient_im;

  pme_quarter_wave u_quarter_wave (
    .angle  (issue_angle),
    .cosine (cosine),
    .sine   (sine)
  );

  assign coefficient_re = issue_influence ? issue_mantissa : cosine;
  assign coefficient_im = issue_influence ? 18'd0 : sine;

  // MULTIPLIER
  wire [31:0] product_re;
  wire [31:0] product_im;

  pme_cmul u_cmul (
    .clk                  (clk),
    .operand_re           (operand[31:0]),
    .operand_im           (operand[63:32]),
    .coefficient_re       (coefficient_re),
    .coefficient_im       (coefficient_im),
    .coefficient_unsigned (issue_influence),
    .shift                (issue_shift),
    .product_re           (product_re),
    .product_im           (product_im)
  );

  // SLOT TAGS
  // The tags and the butterfly's other input travel beside the multiplier.
  reg [3:0]  tag_valid;
  reg [3:0]  tag_dit;
  reg [3:0]  tag_pair;      // second half of a pair
  reg [3:0]  tag_product;   // second half of a phase or influence word
  reg [3:0]  tag_word;
  reg [63:0] tag_side [0:3];

  integer index;
  always @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 4'd0;
    else
      tag_valid <= {tag_valid[2:0], issue_valid};
  end

  always @(posedge clk) begin
    tag_dit <= {tag_dit[2:0], issue_dit};
    tag_pair <= {tag_pair[2:0], issue_second && (issue_dif || issue_dit)};
    tag_product <= {tag_product[2:0], issue_second && (issue_phase || issue_influence)};
    tag_word <= {tag_word[2:0], issue_word};
    tag_side[0] <= side;
    for (index = 1; index < 4; index = index + 1)
      tag_side[index] <= tag_side[index - 1];
  end

  // DIT BUTTERFLY
  wire [63:0] product;
  wire [63:0] late_a;
  wire [63:0] late_b;

  assign product = {product_im, product_re};
  assign late_a = tag_dit[3] ? complex_half_sum(tag_side[3], product) : tag_side[3];
  assign late_b = tag_dit[3] ? complex_half_difference(tag_side[3], product) : product;

  // RESULTS
  reg         result_valid;
  reg         result_pair;
  reg         result_word;
  reg [63:0]  result_a;
  reg [63:0]  result_b;
  reg [63:0]  result_b_prior;

  always @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= tag_valid[3];
  end

  always @(posedge clk) begin
    result_pair <= tag_pair[3];
    result_word <= tag_word[3];
    result_a <= late_a;
    result_b <= late_b;
    result_b_prior <= result_b;
  end

  // OUTPUT WORD
  // p' of a pair leaves with its bin 1 straight from the butterfly, and q'
  // follows from the two stored b results. The word holds between outputs.
  wire emit_p;
  wire emit_product;
  wire emit_q;
  wire emit_word;

  assign emit_p = tag_valid[3] && tag_pair[3];
  assign emit_product = tag_valid[3] && tag_product[3];
  assign emit_q = result_valid && result_pair;
  assign emit_word = result_valid && result_word;

  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= emit_p || emit_product || emit_q || emit_word;
  end

  always @(posedge clk) begin
    if (emit_p)
      out_word <= {late_a, result_a};
    else if (emit_product)
      out_word <= {late_b, result_b};
    else if (emit_q)
      out_word <= {result_b, result_b_prior};
    else if (emit_word)
      out_word <= {result_b, result_a};
  end

endmodule
