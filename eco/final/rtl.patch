diff -ruN a/rtl/pme_apb_regs.v b/rtl/pme_apb_regs.v
--- a/rtl/pme_apb_regs.v
+++ b/rtl/pme_apb_regs.v
@@ -21,7 +21,7 @@
   output reg  [2:0]  command_value,
   input  wire        command_answer,
   input  wire        command_taken,
-  input  wire [59:0] status_word
+  input  wire [69:0] status_word
 );
 
   localparam [1:0] TARGET_SETTINGS = 2'd3;
@@ -40,7 +40,8 @@
   reg         status_ack;
   reg  [15:0] status_jobs;
   reg  [31:0] status_cycles;
-  reg  [3:0]  status_exponent;
+  reg  [6:0]  status_exponent_a;
+  reg  [6:0]  status_exponent_b;
   reg  [7:0]  status_flags;
   wire        core_in_reset;
   wire        taken_sync;
@@ -52,7 +53,7 @@
   reg         ack_taken;
   reg         ack_refused;
   reg         status_request;
-  reg  [59:0] status_held;
+  reg  [69:0] status_held;
   wire        request_sync;
   wire        status_ack_sync;
 
@@ -102,7 +103,7 @@
   wire       answered = taken_sync || refused_sync;
   wire       transfer_active = command_active || settings_active;
 
-  // Both grids have one exponent in this revision, so EXP_A and EXP_B read the same field.
+  // The exponents arrive as 7-bit two's complement.
   reg  [31:0] read_value;
 
   always @* begin
@@ -110,8 +111,8 @@
       3'd0:    read_value = {31'd0, ctrl_enable};
       3'd1:    read_value = {29'd0, size_value};
       3'd3:    read_value = {20'd0, status_flags[7:4], 3'd0, status_flags[3:0], core_in_reset};
-      3'd4:    read_value = {28'd0, status_exponent};
-      3'd5:    read_value = {28'd0, status_exponent};
+      3'd4:    read_value = {{25{status_exponent_a[6]}}, status_exponent_a};
+      3'd5:    read_value = {{25{status_exponent_b[6]}}, status_exponent_b};
       3'd6:    read_value = status_cycles;
       3'd7:    read_value = {16'd0, status_jobs};
       default: read_value = 32'd0;
@@ -215,11 +216,12 @@
       status_ack <= 1'b0;
       status_jobs <= 16'd0;
       status_cycles <= 32'd0;
-      status_exponent <= 4'd0;
+      status_exponent_a <= 7'd0;
+      status_exponent_b <= 7'd0;
       status_flags <= 8'd0;
     end else if (status_request_sync && !status_ack) begin
       status_ack <= 1'b1;
-      {status_jobs, status_cycles, status_exponent, status_flags} <= status_held;
+      {status_jobs, status_cycles, status_exponent_a, status_exponent_b, status_flags} <= status_held;
     end else if (!status_request_sync && status_ack) begin
       status_ack <= 1'b0;
     end
diff -ruN a/rtl/pme_bank_sched.v b/rtl/pme_bank_sched.v
--- a/rtl/pme_bank_sched.v
+++ b/rtl/pme_bank_sched.v
@@ -8,10 +8,11 @@
   input  wire                   rst_n,
   input  wire [2:0]             slice_id,
   input  wire                   cmd_valid,
-  input  wire [13:0]            cmd,
+  input  wire [15:0]            cmd,
   input  wire                   gin_valid,
   input  wire                   pout_ready,
   output reg                    seq_done,
+  output reg                    lane_done,         // seq_done of a lane command
 
   // read ports, stage 0
   output reg  [3:0]             rd_valid,
@@ -40,6 +41,7 @@
   output wire [LANES-1:0]       lane_valid,
   output wire [LANES-1:0][2:0]  lane_op,
   output wire [LANES-1:0]       lane_first,
+  output wire [4:0]             lane_scale,
   output wire [LANES-1:0][5:0]  lane_angle0,
   output wire [LANES-1:0][5:0]  lane_angle1,
   output wire                   lane_conj,
@@ -216,6 +218,7 @@
   reg  [3:0]  c_n;
   reg  [3:0]  c_top;
   reg  [11:0] c_last;
+  reg  [4:0]  c_scale;
   reg  [11:0] t;
   reg         prev_fft;
   reg         prev_grid;
@@ -227,6 +230,8 @@
   wire [1:0] new_axis    = cmd[7:6];
   wire [2:0] new_stage   = cmd[10:8];
   wire [2:0] new_size    = cmd[13:11];
+  wire [4:0] new_align   = cmd[10:6];
+  wire [1:0] new_shift   = {cmd[15], cmd[14] && !cmd[15]};  // 3 is never sent and acts as 2
   wire [3:0] new_mx      = new_size[0] ? 4'd4 : 4'd3;
   wire [3:0] new_ly      = new_size[1] ? 4'd5 : 4'd4;
   wire [3:0] new_pz      = new_size[2] ? 4'd2 : 4'd1;
@@ -236,6 +241,7 @@
   reg  [3:0]  new_e;
   reg  [1:0]  new_e_residue;
   reg  [11:0] new_last;
+  reg  [4:0]  new_scale;
 
   always @* begin
     case (new_axis)
@@ -256,6 +262,11 @@
       OP_TRANSPOSE:                       new_last = (12'd1 << new_n) - 12'd1;
       default:                            new_last = (12'd1 << (new_n + ((LANES == 1) ? 4'd1 : 4'd0))) - 12'd1;
     endcase
+    case (new_op)
+      OP_FFT:                             new_scale = {3'd0, new_shift};
+      OP_PHASE_B, OP_INFLUENCE:           new_scale = new_align;
+      default:                            new_scale = 5'd0;
+    endcase
   end
 
   wire accept     = cmd_valid && (new_op != 4'd0) && (new_op <= OP_UNLOAD);
@@ -278,8 +289,10 @@
       prev_grid    <= 1'b0;
       prev_inverse <= 1'b0;
       seq_done     <= 1'b0;
+      lane_done    <= 1'b0;
     end else begin
-      seq_done <= finish;
+      seq_done  <= finish;
+      lane_done <= finish && lane_op_on;
       case (state)
         IDLE:
           if (accept) begin
@@ -313,6 +326,7 @@
       c_n         <= new_n;
       c_top       <= new_top;
       c_last      <= new_last;
+      c_scale     <= new_scale;
     end
   end
 
@@ -472,6 +486,7 @@
   reg  [LANES-1:0]        m0_valid;
   reg  [2:0]              m0_op;
   reg                     m0_first;
+  reg  [4:0]              m0_scale;
   reg  [LANES-1:0][1:0]   m0_tap;
   reg  [LANES-1:0][10:0]  m0_address;
   reg                     m0_conj;
@@ -507,6 +522,7 @@
     rd_grid       <= n_rd_grid;
     m0_op         <= n_lane_op;
     m0_first      <= n_lane_first;
+    m0_scale      <= c_scale;
     m0_tap        <= n_tap;
     m0_conj       <= c_inverse;
     m0_kind       <= n_kind;
@@ -562,6 +578,7 @@
   reg  [LANES-1:0]        m_valid    [1:5];
   reg  [2:0]              m_op       [1:5];
   reg                     m_first    [1:5];
+  reg  [4:0]              m_scale    [1:5];
   reg  [LANES-1:0][1:0]   m_tap      [1:5];
   reg                     m_conj     [1:5];
   reg  [1:0]              m_kind     [1:5];
@@ -585,6 +602,7 @@
   always @(posedge clk) begin
     m_op[1]      <= m0_op;
     m_first[1]   <= m0_first;
+    m_scale[1]   <= m0_scale;
     m_tap[1]     <= m0_tap;
     m_conj[1]    <= m0_conj;
     m_kind[1]    <= m0_kind;
@@ -596,6 +614,7 @@
     for (int k = 2; k <= 5; k++) begin
       m_op[k]     <= m_op[k-1];
       m_first[k]  <= m_first[k-1];
+      m_scale[k]  <= m_scale[k-1];
       m_tap[k]    <= m_tap[k-1];
       m_conj[k]   <= m_conj[k-1];
       m_kind[k]   <= m_kind[k-1];
@@ -616,6 +635,7 @@
   assign lane_rd_tap      = m_tap[5];
   assign lane_valid       = m_valid[5];
   assign lane_first       = {LANES{m_first[5]}};
+  assign lane_scale       = m_scale[5];
   assign lane_conj        = m_conj[5];
   assign lane_spectral    = (m_kind[5] != KIND_FFT);
   assign lane_angle0      = m_angle0[5];
diff -ruN a/rtl/pme_cmul.v b/rtl/pme_cmul.v
--- a/rtl/pme_cmul.v
+++ b/rtl/pme_cmul.v
@@ -6,7 +6,7 @@
   input  wire [17:0] coefficient_re,
   input  wire [17:0] coefficient_im,        // at most 2^16 in magnitude
   input  wire        coefficient_unsigned,  // real part is a G mantissa, imaginary part zero
-  input  wire [3:0]  shift,                 // G shift, rounding at 17 + shift
+  input  wire [4:0]  point,                 // rounding point above bit 16, up to 28
   output reg  [31:0] product_re,
   output reg  [31:0] product_im
 );
@@ -117,8 +117,7 @@
   reg  [8:0]  imag_one;
   reg  [7:0]  imag_two;  // digit 8 of a coefficient within 2^16 is never 2 or -2
   reg  [8:0]  imag_neg;
-  reg         unsigned_q;
-  reg  [3:0]  shift_q;
+  reg  [4:0]  point_q;
 
   integer index;
   always @(posedge clk) begin
@@ -130,8 +129,7 @@
       {imag_neg[index], imag_two[index], imag_one[index]} <= booth_digit(imag_bits[2 * index +: 3]);
     {imag_neg[8], imag_one[8]} <= {imag_bits[18], imag_bits[17] ^ imag_bits[16]};
     real_top <= coefficient_unsigned & coefficient_re[17];
-    unsigned_q <= coefficient_unsigned;
-    shift_q <= shift;
+    point_q <= point;
   end
 
   // STAGE 2: PARTIAL PRODUCTS TO CARRY-SAVE
@@ -155,8 +153,7 @@
   reg  [48:5] re_im_carry;
   reg  [50:0] im_re_sum;
   reg  [50:5] im_re_carry;
-  reg         unsigned_q2;
-  reg  [3:0]  shift_q2;
+  reg  [4:0]  point_q2;
 
   always @(posedge clk) begin
     re_re_sum <= tree_re_re[50:0];
@@ -167,8 +164,7 @@
     re_im_carry <= tree_re_im[99:56];
     im_re_sum <= tree_im_re[50:0];
     im_re_carry <= tree_im_re[101:56];
-    unsigned_q2 <= unsigned_q;
-    shift_q2 <= shift_q;
+    point_q2 <= point_q;
   end
 
   // STAGE 3: CARRY-PROPAGATE SUM WITH ROUNDING
@@ -177,7 +173,7 @@
   wire [50:0] sum_re;
   wire [50:0] sum_im;
 
-  assign round_const = unsigned_q2 ? (51'd1 << (5'd16 + {1'b0, shift_q2})) : (51'd1 << 15);
+  assign round_const = 51'h8000 << point_q2;
   assign sum_re = re_re_sum + {re_re_carry, 5'd0} + {2'd0, im_im_sum} + {2'd0, im_im_carry, 5'd0} + round_const + SIGN_FIX;
   assign sum_im = {2'd0, re_im_sum} + {2'd0, re_im_carry, 5'd0} + im_re_sum + {im_re_carry, 5'd0} + round_const + SIGN_FIX;
 
@@ -188,7 +184,7 @@
   always @(posedge clk) begin
     sum_re_q <= sum_re[50:16];
     sum_im_q <= sum_im[50:16];
-    extra_shift <= unsigned_q2 ? {1'b0, shift_q2} + 5'd1 : 5'd0;
+    extra_shift <= point_q2;
   end
 
   // STAGE 4: SHIFT AND SATURATE
diff -ruN a/rtl/pme_lane.v b/rtl/pme_lane.v
--- a/rtl/pme_lane.v
+++ b/rtl/pme_lane.v
@@ -5,6 +5,7 @@
   input  wire         in_valid,
   input  wire [2:0]   in_op,
   input  wire         in_first,
+  input  wire [4:0]   in_scale,     // stage shift, or the alignment of T (phase) or of A (influence)
   input  wire [5:0]   in_angle0,
   input  wire [5:0]   in_angle1,
   input  wire         in_conj,
@@ -27,42 +28,89 @@
   localparam [2:0] OP_PHASE = 3'd4;
   localparam [2:0] OP_INFLUENCE = 3'd5;
 
-  // ROUNDED HALVING
-  // (a + b + 1) / 2 always fits 32 bits, and (a - b + 1) / 2 leaves the range
-  // only at +2^31, so each saturates only where it can.
-  function [31:0] half_sum;
-    input [31:0] a;
-    input [31:0] b;
-    reg   [32:0] total;
+  // ROUNDING
+  // The constant that rounds a shift by k is added to a as it loads, so a
+  // shift alone rounds every later sum and difference. In the influence step
+  // a is first rounded by its alignment dA, and the halving's 1 joins that
+  // rounding: rnd(A, dA) + 1 is (A >>> dA) + 1 + A[dA - 1]. The value is
+  // shifted with one bit below it, which then holds A[dA - 1], so one shifter
+  // gives both and only a small constant follows.
+  function [32:0] prepared;
+    input [31:0] value;
+    input [4:0]  shift;
+    input [1:0]  constant;
+    reg   [33:0] aligned;
+    begin
+      aligned = $signed({value[31], value, 1'b0}) >>> shift;
+      prepared = aligned[33:1] + {31'd0, constant} + {32'd0, aligned[0]};
+    end
+  endfunction
+
+  // Shift by 0, 1 or 2 bits, one-hot; no bit set selects nothing.
+  function [31:0] shifted;
+    input [33:0] total;
+    input [2:0]  shift;
+    begin
+      shifted = ({32{shift[0]}} & total[31:0]) | ({32{shift[1]}} & total[32:1]) | ({32{shift[2]}} & total[33:2]);
+    end
+  endfunction
+
+  function [63:0] complex_sum;
+    input [65:0] a;
+    input [63:0] b;
+    input [2:0]  shift;
+    reg   [33:0] real_total;
+    reg   [33:0] imag_total;
     begin
-      total = {a[31], a} + {b[31], b} + 33'd1;
-      half_sum = total[32:1];
+      real_total = {a[32], a[32:0]} + {{2{b[31]}}, b[31:0]};
+      imag_total = {a[65], a[65:33]} + {{2{b[63]}}, b[63:32]};
+      complex_sum = {shifted(imag_total, shift), shifted(real_total, shift)};
     end
   endfunction
 
-  function [31:0] half_difference;
-    input [31:0] a;
+  // A halved difference leaves the range only for 2^31 - 1 and -2^31, where a
+  // holds 2^31 with its constant. That pair is found on the operands beside
+  // the adder, so the saturation waits for no carry. Shifts by 0 and 2 are
+  // chosen only where the inputs keep the result in range.
+  function [31:0] difference_part;
+    input [32:0] a;
     input [31:0] b;
+    input [2:0]  shift;
     reg   [33:0] total;
+    reg          over;
     begin
-      total = {{2{a[31]}}, a} - {{2{b[31]}}, b} + 34'd1;
-      half_difference = (total[33:32] == 2'b01) ? 32'h7fff_ffff : total[32:1];
+      total = {a[32], a} - {{2{b[31]}}, b};
+      over = (a == 33'h0_8000_0000) && (b == 32'h8000_0000);
+      difference_part = shifted(total, {shift[2], shift[1] && !over, shift[0]}) | {1'b0, {31{shift[1] && over}}};
     end
   endfunction
 
-  function [63:0] complex_half_sum;
-    input [63:0] a;
+  function [63:0] complex_difference;
+    input [65:0] a;
     input [63:0] b;
+    input [2:0]  shift;
     begin
-      complex_half_sum = {half_sum(a[63:32], b[63:32]), half_sum(a[31:0], b[31:0])};
+      complex_difference = {difference_part(a[65:33], b[63:32], shift), difference_part(a[32:0], b[31:0], shift)};
     end
   endfunction
 
-  function [63:0] complex_half_difference;
+  // The DIT sum and difference stay in range at every shift, so they are not saturated.
+  function [63:0] late_total;
     input [63:0] a;
-    input [63:0] b;
+    input [63:0] t;
+    input        subtract;
+    input [2:0]  shift;
+    reg   [33:0] real_total;
+    reg   [33:0] imag_total;
     begin
-      complex_half_difference = {half_difference(a[63:32], b[63:32]), half_difference(a[31:0], b[31:0])};
+      if (subtract) begin
+        real_total = {{2{a[31]}}, a[31:0]} - {{2{t[31]}}, t[31:0]};
+        imag_total = {{2{a[63]}}, a[63:32]} - {{2{t[63]}}, t[63:32]};
+      end else begin
+        real_total = {{2{a[31]}}, a[31:0]} + {{2{t[31]}}, t[31:0]};
+        imag_total = {{2{a[63]}}, a[63:32]} + {{2{t[63]}}, t[63:32]};
+      end
+      late_total = {shifted(imag_total, shift), shifted(real_total, shift)};
     end
   endfunction
 
@@ -79,9 +127,24 @@
   endfunction
 
   // STAGE 1: INPUT REGISTERS
+  // The rounding of a is decoded ahead of the register, so that its shifter
+  // starts from registers: 2^(k-1) in a butterfly, and in the influence step
+  // a shift by dA and 1. Each of the four parts has its own copy of the
+  // shift, which would otherwise fan out to every part's shifter.
+  wire        in_butterfly;
+  wire        in_influence;
+
+  assign in_butterfly = (in_op == OP_DIF_PAIR) || (in_op == OP_DIF_WORD) || (in_op == OP_DIT_PAIR) || (in_op == OP_DIT_WORD);
+  assign in_influence = (in_op == OP_INFLUENCE);
+
+  integer index;
+
   reg         stage1_valid;
   reg [2:0]   stage1_op;
   reg         stage1_first;
+  reg [4:0]   stage1_scale;
+  reg [4:0]   stage1_align [0:3];
+  reg [1:0]   stage1_constant;
   reg [5:0]   stage1_angle0;
   reg [5:0]   stage1_angle1;
   reg         stage1_conj;
@@ -101,6 +164,10 @@
     if (in_valid) begin
       stage1_op <= in_op;
       stage1_first <= in_first;
+      stage1_scale <= in_scale;
+      for (index = 0; index < 4; index = index + 1)
+        stage1_align[index] <= in_influence ? in_scale : 5'd0;
+      stage1_constant <= in_influence ? 2'd1 : (in_butterfly ? (in_scale[1] ? 2'd2 : {1'b0, in_scale[0]}) : 2'd0);
       stage1_angle0 <= in_angle0;
       stage1_angle1 <= in_angle1;
       stage1_conj <= in_conj;
@@ -125,6 +192,11 @@
   wire        stage1_opens;
   wire [3:0]  stage1_shift0;
   wire [3:0]  stage1_shift1;
+  wire [4:0]  stage1_point0;
+  wire [4:0]  stage1_point1;
+  wire [2:0]  stage1_stage_shift;
+  wire [65:0] stage1_bin0;
+  wire [65:0] stage1_bin1;
 
   assign stage1_dif = (stage1_op == OP_DIF_PAIR) || (stage1_op == OP_DIF_WORD);
   assign stage1_dit = (stage1_op == OP_DIT_PAIR) || (stage1_op == OP_DIT_WORD);
@@ -137,16 +209,31 @@
   assign stage1_shift0 = stage1_g0[22] ? 4'd15 : stage1_g0[21:18];
   assign stage1_shift1 = stage1_g1[22] ? 4'd15 : stage1_g1[21:18];
 
+  // Rounding point of the product above bit 16: 18 + shift for the influence
+  // product, 16 + dB for the phase product of sub-pass 1 and 16 otherwise.
+  assign stage1_point0 = stage1_influence ? {1'b0, stage1_shift0} + 5'd2 : (stage1_phase ? stage1_scale : 5'd0);
+  assign stage1_point1 = stage1_influence ? {1'b0, stage1_shift1} + 5'd2 : (stage1_phase ? stage1_scale : 5'd0);
+
+  // The butterflies shift by the command's k and the influence step halves.
+  assign stage1_stage_shift = stage1_influence ? 3'b010 :
+                              (stage1_dif || stage1_dit) ? (3'b001 << stage1_scale[1:0]) : 3'b000;
+
+  assign stage1_bin0 = {prepared(stage1_word[63:32], stage1_align[1], stage1_constant),
+                        prepared(stage1_word[31:0], stage1_align[0], stage1_constant)};
+  assign stage1_bin1 = {prepared(stage1_word[127:96], stage1_align[3], stage1_constant),
+                        prepared(stage1_word[95:64], stage1_align[2], stage1_constant)};
+
   // STAGE 2: BIN 1 OF P
   reg         stage2_opens;
   reg         stage2_dif;
   reg         stage2_dit;
   reg         stage2_phase;
   reg         stage2_influence;
+  reg [2:0]   stage2_stage_shift;
   reg [5:0]   stage2_angle1;
   reg [17:0]  stage2_mantissa1;
-  reg [3:0]   stage2_shift1;
-  reg [63:0]  stage2_bin1;
+  reg [4:0]   stage2_point1;
+  reg [65:0]  stage2_bin1;
 
   always @(posedge clk) begin
     if (!rst_n)
@@ -160,10 +247,11 @@
     stage2_dit <= stage1_dit;
     stage2_phase <= stage1_phase;
     stage2_influence <= stage1_influence;
+    stage2_stage_shift <= stage1_stage_shift;
     stage2_angle1 <= table_angle(stage1_angle1, stage1_conj, stage1_negate);
     stage2_mantissa1 <= stage1_g1[17:0];
-    stage2_shift1 <= stage1_shift1;
-    stage2_bin1 <= stage1_word[127:64];
+    stage2_point1 <= stage1_point1;
+    stage2_bin1 <= stage1_bin1;
   end
 
   // ISSUE REGISTERS
@@ -178,10 +266,13 @@
   reg         issue_word;
   reg         issue_phase;
   reg         issue_influence;
+  reg [2:0]   issue_difference_shift;   // one-hot stage shifts, zero where they do not apply
+  reg [2:0]   issue_sum_shift;
+  reg [2:0]   issue_late_shift;
   reg [5:0]   issue_angle;
   reg [17:0]  issue_mantissa;
-  reg [3:0]   issue_shift;
-  reg [63:0]  bin_a;
+  reg [4:0]   issue_point;
+  reg [65:0]  bin_a;               // with its rounding constant, 33 bits a part
   reg [63:0]  bin_b;
 
   always @(posedge clk) begin
@@ -199,9 +290,12 @@
       issue_word <= 1'b0;
       issue_phase <= stage2_phase;
       issue_influence <= stage2_influence;
+      issue_difference_shift <= stage2_dit ? 3'b000 : stage2_stage_shift;
+      issue_sum_shift <= stage2_dif ? stage2_stage_shift : 3'b000;
+      issue_late_shift <= stage2_dit ? stage2_stage_shift : 3'b000;
       issue_angle <= stage2_angle1;
       issue_mantissa <= stage2_mantissa1;
-      issue_shift <= stage2_shift1;
+      issue_point <= stage2_point1;
       bin_a <= stage2_bin1;
       bin_b <= stage1_word[127:64];
     end else if (stage1_issues) begin
@@ -211,24 +305,28 @@
       issue_word <= stage1_word_op;
       issue_phase <= stage1_phase;
       issue_influence <= stage1_influence;
+      issue_difference_shift <= stage1_dit ? 3'b000 : stage1_stage_shift;
+      issue_sum_shift <= stage1_dif ? stage1_stage_shift : 3'b000;
+      issue_late_shift <= stage1_dit ? stage1_stage_shift : 3'b000;
       issue_angle <= table_angle(stage1_angle0, stage1_conj, stage1_negate);
       issue_mantissa <= stage1_g0[17:0];
-      issue_shift <= stage1_shift0;
-      bin_a <= stage1_word[63:0];
+      issue_point <= stage1_point0;
+      bin_a <= stage1_bin0;
       bin_b <= stage1_word_op ? stage1_word[127:64] : in_word[63:0];
     end
   end
 
   // ISSUE
-  wire [63:0] sum_half;
-  wire [63:0] difference_half;
+  // The shift selects come straight from registers, so they join the operand
+  // and side selects in one level after the adders.
   wire [63:0] operand;
   wire [63:0] side;
 
-  assign sum_half = complex_half_sum(bin_a, bin_b);
-  assign difference_half = complex_half_difference(bin_a, bin_b);
-  assign operand = issue_dit ? bin_b : (issue_phase ? bin_a : difference_half);
-  assign side = issue_dif ? sum_half : bin_a;
+  assign operand = ({64{issue_dit}} & bin_b) |
+                   ({64{issue_phase}} & {bin_a[64:33], bin_a[31:0]}) |
+                   complex_difference(bin_a, bin_b, issue_difference_shift);
+  assign side = ({64{!issue_dif}} & {bin_a[64:33], bin_a[31:0]}) |
+                complex_sum(bin_a, bin_b, issue_sum_shift);
 
   // COEFFICIENT
   wire [17:0] cosine;
@@ -256,7 +354,7 @@
     .coefficient_re       (coefficient_re),
     .coefficient_im       (coefficient_im),
     .coefficient_unsigned (issue_influence),
-    .shift                (issue_shift),
+    .point                (issue_point),
     .product_re           (product_re),
     .product_im           (product_im)
   );
@@ -268,9 +366,16 @@
   reg [3:0]  tag_pair;      // second half of a pair
   reg [3:0]  tag_product;   // second half of a phase or influence word
   reg [3:0]  tag_word;
+  reg [2:0]  tag_shift [0:2];   // stage shift of a DIT slot, one-hot
   reg [63:0] tag_side [0:3];
 
-  integer index;
+  // The last stage of the shift has a copy for each of its three users, so
+  // that each select fans out to one 64-bit result. The output word's copy
+  // is set only for a p' word that leaves in the next cycle.
+  reg [2:0]  late_shift_a;
+  reg [2:0]  late_shift_b;
+  reg [2:0]  emit_shift;
+
   always @(posedge clk) begin
     if (!rst_n)
       tag_valid <= 4'd0;
@@ -283,6 +388,12 @@
     tag_pair <= {tag_pair[2:0], issue_second && (issue_dif || issue_dit)};
     tag_product <= {tag_product[2:0], issue_second && (issue_phase || issue_influence)};
     tag_word <= {tag_word[2:0], issue_word};
+    tag_shift[0] <= issue_late_shift;
+    tag_shift[1] <= tag_shift[0];
+    tag_shift[2] <= tag_shift[1];
+    late_shift_a <= tag_shift[2];
+    late_shift_b <= tag_shift[2];
+    emit_shift <= (tag_valid[2] && tag_pair[2]) ? tag_shift[2] : 3'b000;
     tag_side[0] <= side;
     for (index = 1; index < 4; index = index + 1)
       tag_side[index] <= tag_side[index - 1];
@@ -294,8 +405,8 @@
   wire [63:0] late_b;
 
   assign product = {product_im, product_re};
-  assign late_a = tag_dit[3] ? complex_half_sum(tag_side[3], product) : tag_side[3];
-  assign late_b = tag_dit[3] ? complex_half_difference(tag_side[3], product) : product;
+  assign late_a = ({64{!tag_dit[3]}} & tag_side[3]) | late_total(tag_side[3], product, 1'b0, late_shift_a);
+  assign late_b = ({64{!tag_dit[3]}} & product) | late_total(tag_side[3], product, 1'b1, late_shift_b);
 
   // RESULTS
   reg         result_valid;
@@ -323,6 +434,8 @@
   // OUTPUT WORD
   // p' of a pair leaves with its bin 1 straight from the butterfly, and q'
   // follows from the two stored b results. The word holds between outputs.
+  // The four cases never meet, so the DIT's shift select and the choice of
+  // output merge into one level of selection.
   wire emit_p;
   wire emit_product;
   wire emit_q;
@@ -341,14 +454,15 @@
   end
 
   always @(posedge clk) begin
-    if (emit_p)
-      out_word <= {late_a, result_a};
-    else if (emit_product)
-      out_word <= {late_b, result_b};
-    else if (emit_q)
-      out_word <= {result_b, result_b_prior};
-    else if (emit_word)
-      out_word <= {result_b, result_a};
+    if (emit_p || emit_product || emit_q || emit_word) begin
+      out_word[127:64] <= late_total(tag_side[3], product, 1'b0, emit_shift) |
+                          ({64{emit_p && !tag_dit[3]}} & tag_side[3]) |
+                          ({64{emit_product}} & product) |
+                          ({64{emit_q || emit_word}} & result_b);
+      out_word[63:0] <= ({64{emit_p || emit_word}} & result_a) |
+                        ({64{emit_product}} & result_b) |
+                        ({64{emit_q}} & result_b_prior);
+    end
   end
 
 endmodule
diff -ruN a/rtl/pme_seq.v b/rtl/pme_seq.v
--- a/rtl/pme_seq.v
+++ b/rtl/pme_seq.v
@@ -28,7 +28,10 @@
   output reg         pout_enable,
   input  wire        output_last,
 
-  output wire [59:0] status_word
+  // block scaling
+  input  wire [15:0] scale_flag,
+
+  output wire [69:0] status_word
 );
 
   // Slice command operations
@@ -37,6 +40,7 @@
   localparam [3:0] OP_STAGE     = 4'd3;
   localparam [3:0] OP_TRANSPOSE = 4'd4;
   localparam [3:0] OP_SPECTRAL1 = 4'd5;
+  localparam [3:0] OP_SPECTRAL2 = 4'd6;
   localparam [3:0] OP_SPECTRAL3 = 4'd7;
   localparam [3:0] OP_UNLOAD    = 4'd8;
 
@@ -82,20 +86,28 @@
   // included.
   localparam [31:0] CYCLE_COUNT_START = 32'd0;
 
+  // A lane command's class is on the slices' scale_flag L + 4 cycles after its seq_done, with the
+  // slices' L of 14, and in flags_seen a cycle later. That is 18 cycles after the sequencer sees
+  // seq_done, and the class is taken then.
+  localparam [4:0] CLASS_CYCLES = 5'd18;
+
   // INPUT REGISTERS
   reg        start_seen;
   reg        last_seen;
   reg  [7:0] done_seen;
+  reg [15:0] flags_seen;
 
   always @(posedge clk) begin
     if (reset) begin
       start_seen <= 1'b0;
       last_seen <= 1'b0;
       done_seen <= 8'd0;
+      flags_seen <= 16'd0;
     end else begin
       start_seen <= job_start;
       last_seen <= output_last;
       done_seen <= seq_done;
+      flags_seen <= scale_flag;
     end
   end
 
@@ -122,7 +134,8 @@
   reg         count_carry;
   reg         job_closing;
   reg  [31:0] cycles;
-  reg  [3:0]  exponent;
+  reg  [6:0]  exponent_a;
+  reg  [6:0]  exponent_b;
   reg  [15:0] jobs;
 
   wire busy = (phase >= PHASE_LOAD);
@@ -416,10 +429,91 @@
     end
   end
 
-  // Stage commands carry the one-bit shift of this revision in the final revision's shift field.
+  // BLOCK SCALING
+  // The flags of the eight slices are ORed bit by bit into the class of the whole grid, which gives
+  // the shift of that grid's next stage.
+  reg  [4:0]  class_timer;
+  reg         class_grid;
+  reg  [1:0]  shift_a;
+  reg  [1:0]  shift_b;
+  reg  [4:0]  forward_a;
+  reg  [4:0]  forward_b;
+  reg  [4:0]  inverse_a;
+  reg  [4:0]  inverse_b;
+
+  wire [1:0] flags_any = {|{flags_seen[15], flags_seen[13], flags_seen[11], flags_seen[9],
+                             flags_seen[7], flags_seen[5], flags_seen[3], flags_seen[1]},
+                          |{flags_seen[14], flags_seen[12], flags_seen[10], flags_seen[8],
+                             flags_seen[6], flags_seen[4], flags_seen[2], flags_seen[0]}};
+  wire [1:0] class_shift = {flags_any[1], flags_any[0] && !flags_any[1]};
+  wire lane_command = (op == OP_STAGE) || ((op >= OP_SPECTRAL1) && (op <= OP_SPECTRAL3));
+  wire command_grid = (op == OP_STAGE) ? grid : (op != OP_SPECTRAL2);  // sub-passes 1 and 3 write B
+
+  // The first forward stage of each grid has no class to follow and shifts by one.
+  wire first_stage = (phase == PHASE_FORWARD_XY) && (axis == AXIS_X) && (stage == last_x);
+  wire [1:0] stage_shift = first_stage ? 2'd1 : (grid ? shift_b : shift_a);
+
+  // Alignment of the grid with fewer forward shifts: dB in sub-pass 1, dA in sub-pass 2
+  wire [5:0] forward_gap = {1'b0, forward_a} - {1'b0, forward_b};
+  wire [4:0] align_b = forward_gap[5] ? 5'd0 : forward_gap[4:0];
+  wire [4:0] align_a = forward_gap[5] ? 5'd0 - forward_gap[4:0] : 5'd0;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      class_timer <= 5'd0;
+    end else if (advance && lane_command) begin
+      class_timer <= CLASS_CYCLES;
+      class_grid <= command_grid;
+    end else if (class_timer != 5'd0) begin
+      class_timer <= class_timer - 5'd1;
+    end
+  end
+
+  always @(posedge clk) begin
+    if (reset || job_begin) begin
+      shift_a <= 2'd0;
+      shift_b <= 2'd0;
+      forward_a <= 5'd0;
+      forward_b <= 5'd0;
+      inverse_a <= 5'd0;
+      inverse_b <= 5'd0;
+    end else begin
+      if ((class_timer == 5'd1) && !class_grid) begin
+        shift_a <= class_shift;
+      end
+      if ((class_timer == 5'd1) && class_grid) begin
+        shift_b <= class_shift;
+      end
+      if (issue && (op == OP_STAGE) && !inverse && !grid) begin
+        forward_a <= forward_a + {3'd0, stage_shift};
+      end
+      if (issue && (op == OP_STAGE) && !inverse && grid) begin
+        forward_b <= forward_b + {3'd0, stage_shift};
+      end
+      if (issue && (op == OP_STAGE) && inverse && !grid) begin
+        inverse_a <= inverse_a + {3'd0, stage_shift};
+      end
+      if (issue && (op == OP_STAGE) && inverse && grid) begin
+        inverse_b <= inverse_b + {3'd0, stage_shift};
+      end
+    end
+  end
+
+  // Stage commands carry their shift, and the first two spectral sub-passes their alignment in the
+  // axis and stage bits.
+  reg [4:0] command_detail;
+
+  always @* begin
+    case (op)
+      OP_SPECTRAL1: command_detail = align_b;
+      OP_SPECTRAL2: command_detail = align_a;
+      default:      command_detail = {stage, axis};
+    endcase
+  end
+
   always @(posedge clk) begin
     if (issue) begin
-      seq_cmd <= {(op == OP_STAGE) ? 2'd1 : 2'd0, size, stage, axis, inverse, grid, op};
+      seq_cmd <= {(op == OP_STAGE) ? stage_shift : 2'd0, size, command_detail, inverse, grid, op};
     end
   end
 
@@ -465,17 +559,24 @@
     end
   end
 
+  // Exponent of each grid: max(F_A, F_B) + 1 + K - S, in 7-bit two's complement
+  wire [4:0] forward_most = forward_gap[5] ? forward_b : forward_a;
+  wire [6:0] stages = 7'd12 + {6'd0, size[0]} + {6'd0, size[1]} + {6'd0, size[2]};
+  wire [6:0] averaged = {2'd0, forward_most} + 7'd1 - stages;
+
   always @(posedge clk) begin
     if (reset) begin
       job_closing <= 1'b0;
       cycles <= 32'd0;
-      exponent <= 4'd0;
+      exponent_a <= 7'd0;
+      exponent_b <= 7'd0;
       jobs <= 16'd0;
     end else begin
       job_closing <= job_end;
       if (job_closing) begin
         cycles <= {count_high, count_low};
-        exponent <= 4'd12 + size[0] + size[1] + size[2];
+        exponent_a <= averaged + {2'd0, inverse_a};
+        exponent_b <= averaged + {2'd0, inverse_b};
         jobs <= jobs + 16'd1;
       end
     end
@@ -486,6 +587,6 @@
   wire [3:0] status_phase = job_closing ? PHASE_FLUSH : phase;
   wire       status_busy = busy || job_closing;
 
-  assign status_word = {jobs, cycles, exponent, status_phase, enabled, g_valid, g_loading, status_busy};
+  assign status_word = {jobs, cycles, exponent_a, exponent_b, status_phase, enabled, g_valid, g_loading, status_busy};
 
 endmodule
diff -ruN a/rtl/pme_slice.v b/rtl/pme_slice.v
--- a/rtl/pme_slice.v
+++ b/rtl/pme_slice.v
@@ -37,8 +37,7 @@
   localparam L            = L_MIN + TAP_PAD;
   localparam LT           = 9;   // read to xb_out 5, crossbar 4
 
-  assign scale_flag = 2'b00;  // block-scaling flags of the final revision
-  assign scan_out   = 2'b00;  // chains are stitched in the layout
+  assign scan_out = 2'b00;  // chains are stitched in the layout
 
   // CLOCK ENTRY
   reg  seq_clk_en_q;
@@ -66,7 +65,7 @@
   reg  [127:0] xb_in_data_q;
   reg          xb_in_valid_q;
   reg          cmd_valid_q;
-  reg  [13:0]  cmd_q;  // seq_cmd[15:14], the final revision's stage shift, is not read
+  reg  [15:0]  cmd_q;
 
   always @(posedge core_clk) begin
     if (!rst_n) begin
@@ -89,7 +88,7 @@
     if (xb_in_valid)
       xb_in_data_q <= xb_in_data;
     if (seq_cmd_valid)
-      cmd_q <= seq_cmd[13:0];
+      cmd_q <= seq_cmd;
   end
 
   // BANK SCHEDULER
@@ -106,6 +105,7 @@
   wire                   wr_grid;
   wire                   wr_load;
   wire                   wr_transpose;
+  wire                   lane_done;
   wire [3:0][7:0]        wr_row;
   wire [LANES-1:0][1:0]  wr_tap;
   wire                   g_wr_valid;
@@ -115,6 +115,7 @@
   wire [LANES-1:0]       lane_valid;
   wire [LANES-1:0][2:0]  lane_op;
   wire [LANES-1:0]       lane_first;
+  wire [4:0]             lane_scale;
   wire [LANES-1:0][5:0]  fft_angle0;
   wire [LANES-1:0][5:0]  fft_angle1;
   wire                   fft_conj;
@@ -139,6 +140,7 @@
     .gin_valid        (gin_valid_q),
     .pout_ready       (pout_ready_q),
     .seq_done         (seq_done),
+    .lane_done        (lane_done),
     .rd_valid         (rd_valid),
     .rd_grid          (rd_grid),
     .rd_unload        (rd_unload),
@@ -161,6 +163,7 @@
     .lane_valid       (lane_valid),
     .lane_op          (lane_op),
     .lane_first       (lane_first),
+    .lane_scale       (lane_scale),
     .lane_angle0      (fft_angle0),
     .lane_angle1      (fft_angle1),
     .lane_conj        (fft_conj),
@@ -274,6 +277,7 @@
         .in_valid  (lane_valid[l]),
         .in_op     (lane_op[l]),
         .in_first  (lane_first[l]),
+        .in_scale  (lane_scale),
         .in_angle0 (lane_angle0[l]),
         .in_angle1 (lane_angle1[l]),
         .in_conj   (lane_conj[l]),
@@ -287,4 +291,71 @@
     end
   endgenerate
 
+  // SCALE CLASS
+  // The class runs on the slice clock, because a lane's gate closes after its
+  // last write, before the class of that command is due on scale_flag. Each
+  // part of a written word is tested on bits 31 to 29 of the lane's output
+  // register, into a thermometer code: bit 0 for bit 29 reached, bit 1 for 30.
+  function [1:0] reach;
+    input [127:0] word;
+    reg   [31:0]  part;
+    integer       index;
+    begin
+      reach = 2'b00;
+      for (index = 0; index < 4; index = index + 1) begin
+        part = word[32 * index +: 32];
+        reach[1] = reach[1] | (part[30] ^ part[31]);
+        reach[0] = reach[0] | (part[29] ^ part[31]) | (part[30] ^ part[31]);
+      end
+    end
+  endfunction
+
+  reg  [LANES-1:0][1:0] lane_reach;
+  reg  [1:0]            class_running;
+  reg  [L+3:1]          class_due;
+  reg  [1:0]            scale_flag_q;
+  reg  [1:0]            reach_now;
+  wire                  load_taken;
+
+  always @(posedge core_clk) begin
+    for (int l = 0; l < LANES; l++)
+      lane_reach[l] <= lane_out_valid[l] ? reach(lane_out_word[l]) : 2'b00;
+  end
+
+  always @* begin
+    reach_now = 2'b00;
+    for (int l = 0; l < LANES; l++)
+      reach_now = reach_now | lane_reach[l];
+  end
+
+  assign load_taken = cmd_valid_q && (cmd_q[3:0] == 4'd1);
+
+  // A lane command's last result is in the lane's output register by D + L - 1,
+  // with D the cycle of its seq_done pulse, and the next command's first
+  // result comes no earlier than D + L + 5. The class is handed on at D + L + 3,
+  // between the two, so scale_flag shows it from D + L + 4, the cycle that the
+  // sequencer's timing assumes.
+  always @(posedge core_clk) begin
+    if (!rst_n) begin
+      class_due     <= '0;
+      class_running <= 2'b00;
+    end else begin
+      class_due     <= {class_due[L+2:1], lane_done};
+      class_running <= (class_due[L+3] ? 2'b00 : class_running) | reach_now;
+    end
+  end
+
+  // No lane result is in flight when a load command arrives, so only the
+  // flags themselves are cleared there.
+  always @(posedge core_clk) begin
+    if (!rst_n)
+      scale_flag_q <= 2'b00;
+    else if (load_taken)
+      scale_flag_q <= 2'b00;
+    else if (class_due[L+3])
+      scale_flag_q <= class_running;
+  end
+
+  assign scale_flag = scale_flag_q;
+
 endmodule
diff -ruN a/rtl/pme_top.v b/rtl/pme_top.v
--- a/rtl/pme_top.v
+++ b/rtl/pme_top.v
@@ -59,7 +59,7 @@
   wire [2:0]  command_value;
   wire        command_answer;
   wire        command_taken;
-  wire [59:0] status_word;
+  wire [69:0] status_word;
 
   pme_apb_regs u_apb_regs (
     .pclk            (pclk),
@@ -96,6 +96,7 @@
   wire        xbar_clear;
   wire        pout_enable;
   wire        output_last;
+  wire [15:0] scale_flag;
 
   pme_seq u_seq (
     .clk             (clk),
@@ -117,6 +118,7 @@
     .xbar_clear      (xbar_clear),
     .pout_enable     (pout_enable),
     .output_last     (output_last),
+    .scale_flag      (scale_flag),
     .status_word     (status_word)
   );
 
@@ -185,9 +187,6 @@
   );
 
   // SLICES
-  // Block-scaling flags of the final revision, unread in this revision.
-  wire [15:0] scale_flag;
-
   pme_slice u_slice_0 (
     .clk           (clk),
     .rst_n         (slice_rst_n[0]),
