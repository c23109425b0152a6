// Boundary unit: the Givens rotation (c, s) that zeroes the row's input against its diagonal,
// the reciprocal of the new diagonal, and the diagonal's own rotation.
// Diagonal and input are normalized to 16 bits, squared and summed with the forgetting factor,
// then a restoring square root and three restoring dividers give rh, c, s and inv.
// c and s leave for the rotation units in stage 13; the new diagonal, inv and p leave stage 15.
module npe_boundary
  import npe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [ROW_CYCLES-1:0]        stage_valid,
  input  logic [ROW_CYCLES-1:0][3:0]   stage_k,
  input  logic signed [ENTRY_W-1:0]    diagonal,
  input  logic signed [ENTRY_W-1:0]    row_input,
  output logic [COEF_W-2:0]            mult_c_next,
  output logic                         low_c_next,
  output logic [COEF_W-1:0]            mult_s_next,
  output logic                         low_s_next,
  output logic                         negate_s_next,
  output logic signed [ENTRY_W-1:0]    diagonal_new,
  output logic [15:0]                  inverse,
  output logic [4:0]                   exponent
);

  localparam int COEF_MAX = (1 << (COEF_W - 1)) - 1;

  // stage 1: normalize to 16 bits
  logic [ENTRY_W-1:0] input_magnitude;
  logic [ENTRY_W-1:0] magnitude;
  logic [4:0] leading;
  logic [ENTRY_W+14:0] diagonal_shifted;
  logic signed [ENTRY_W+14:0] input_shifted;
  logic [15:0] diagonal_norm;
  logic signed [16:0] input_norm;

  assign input_magnitude = row_input[ENTRY_W-1] ? -row_input : row_input;
  assign magnitude = diagonal | input_magnitude;

  always_comb begin
    leading = '0;
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      if (magnitude[bit_index]) leading = 5'(bit_index);
    end
  end

  assign diagonal_shifted = {diagonal, 15'b0} >> leading;
  assign input_shifted = $signed({row_input, 15'b0}) >>> leading;
  assign diagonal_norm = diagonal_shifted[15:0];
  assign input_norm = input_shifted[16:0];

  // A negative xh is kept as its sign and ~xh, so that |xh| = ~xh + 1 and
  // xh^2 = (~xh)^2 + 2 * ~xh + 1.
  logic [15:0] ah1;
  logic xh_negative1;
  logic [15:0] xh_folded1;
  logic [4:0] p1;
  logic zero1;

  npe_pipe_reg #(.WIDTH(39)) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[0]),
    .d       ({diagonal_norm, input_norm[16], input_norm[15:0] ^ {16{input_norm[16]}}, leading, magnitude == '0}),
    .q       ({ah1, xh_negative1, xh_folded1, p1, zero1})
  );

  // stage 2: squares and beta times the diagonal
  localparam int SQ_ROWS = 9;
  localparam int BETA_DIGITS = 9;

  logic [16:0] beta1;
  logic [SQ_ROWS-1:0][32:0] rows_aa;
  logic [SQ_ROWS-1:0][33:0] rows_xx;
  logic [BETA_DIGITS-1:0][33:0] rows_ab;
  logic hot_ab;
  logic [32:0] sum_aa;
  logic [32:0] carry_aa;
  logic [33:0] sum_xx;
  logic [33:0] carry_xx;
  logic [33:0] sum_ab;
  logic [33:0] carry_ab;
  logic [32:0] square_a;
  logic [33:0] square_x;
  logic [33:0] product_ab;

  npe_beta u_beta (
    .forget_k (stage_k[1]),
    .beta     (beta1)
  );

  npe_square_rows #(.OUT_W(33)) u_square_a (
    .value (ah1),
    .rows  (rows_aa)
  );

  npe_square_rows #(.OUT_W(34)) u_square_x (
    .value (xh_folded1),
    .rows  (rows_xx)
  );

  npe_booth_rows #(.MCAND_W(17), .MPLIER_W(17), .OUT_W(34)) u_booth_ab (
    .multiplicand   ({1'b0, ah1}),
    .multiplier     (beta1),
    .multiplier_low (1'b0),
    .negate         (1'b0),
    .digits         ('0),
    .rows           (rows_ab),
    .last_hot       (hot_ab)
  );

  npe_csa_tree #(.ROWS(SQ_ROWS), .WIDTH(33)) u_tree_aa (
    .rows  (rows_aa),
    .sum   (sum_aa),
    .carry (carry_aa)
  );

  npe_csa_tree #(.ROWS(SQ_ROWS + 1), .WIDTH(34)) u_tree_xx (
    .rows  ({{17'b0, xh_folded1 & {16{xh_negative1}}, xh_negative1}, rows_xx}),
    .sum   (sum_xx),
    .carry (carry_xx)
  );

  // rounding half of RHU(ah * beta, 17) shares the row of the last Booth sign
  npe_csa_tree #(.ROWS(BETA_DIGITS + 1), .WIDTH(34)) u_tree_ab (
    .rows  ({(34'(hot_ab) << 16) + (34'(1) << 16), rows_ab}),
    .sum   (sum_ab),
    .carry (carry_ab)
  );

  assign square_a = sum_aa + carry_aa;
  assign square_x = sum_xx + carry_xx;
  assign product_ab = sum_ab + carry_ab;

  // k one-hot for the shift in stage 3
  localparam int K_MIN = 2;
  localparam int K_COUNT = 9;

  logic [K_COUNT-1:0] k_select1;

  for (genvar index = 0; index < K_COUNT; index++) begin : g_k_select
    assign k_select1[index] = (stage_k[1] == 4'(K_MIN + index));
  end

  logic [31:0] t2;
  logic [32:0] xx2;
  logic [16:0] ab2;
  logic xh_negative2;
  logic [15:0] xh_folded2;
  logic [4:0] p2;
  logic zero2;
  logic [K_COUNT-1:0] k_select2;

  npe_pipe_reg #(.WIDTH(105 + K_COUNT)) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[1]),
    .d       ({square_a[31:0], square_x[32:0], product_ab[33:17], xh_negative1, xh_folded1, p1, zero1, k_select1}),
    .q       ({t2, xx2, ab2, xh_negative2, xh_folded2, p2, zero2, k_select2})
  );

  // stage 3: dh = T - (T >> k) + xh^2
  logic [31:0] t_shifted;
  logic [34:0] dh_sum;
  logic [34:0] dh_carry;
  logic [34:0] dh_total;
  logic [16:0] xh_magnitude;

  always_comb begin
    t_shifted = '0;
    for (int index = 0; index < K_COUNT; index++) begin
      t_shifted = t_shifted | ({32{k_select2[index]}} & (t2 >> (K_MIN + index)));
    end
  end

  npe_csa_tree #(.ROWS(3), .WIDTH(35)) u_tree_dh (
    .rows  ({35'(t2), ~35'(t_shifted), 35'(xx2)}),
    .sum   (dh_sum),
    .carry (dh_carry)
  );

  // the carry row's free LSB takes the +1 of the subtraction
  assign dh_total = dh_sum + {dh_carry[34:1], 1'b1};
  assign xh_magnitude = 17'(xh_folded2) + 17'(xh_negative2);

  logic [33:0] dh3;
  logic [40:0] side3;

  npe_pipe_reg #(.WIDTH(75)) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       ({dh_total[33:0], ab2, xh_magnitude, xh_negative2, p2, zero2}),
    .q       ({dh3, side3})
  );

  // stages 4 to 8: rh = SQRT(dh) = root18[17:1] + root18[0]
  logic [17:0] root8;
  logic [40:0] side8;
  logic [16:0] ab8;
  logic [16:0] xh_magnitude8;

  npe_sqrt u_sqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[7:3]),
    .radicand    (dh3),
    .root        (root8)
  );

  npe_delay_line #(.WIDTH(41), .DEPTH(5)) u_side8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[7:3]),
    .d           (side3),
    .q           (side8)
  );

  assign ab8 = side8[40:24];
  assign xh_magnitude8 = side8[23:7];

  // stage 9: rh = root + round, and 3 rh for the radix-4 steps
  logic [16:0] divisor_next;
  logic [18:0] triple_next;
  logic [4:1][16:0] divisor;
  logic [4:1][18:0] divisor_triple;

  // 3D from the root directly, beside D, rather than after it
  assign divisor_next = root8[17:1] + 17'(root8[0]);
  assign triple_next = {1'b0, root8[17:1], 1'b0} + 19'(root8[17:1]) + {17'b0, {2{root8[0]}}};

  npe_pipe_reg #(.WIDTH(36)) u_divisor9 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[8]),
    .d       ({triple_next, divisor_next}),
    .q       ({divisor_triple[1], divisor[1]})
  );

  for (genvar stage = 2; stage <= 4; stage++) begin : g_divisor
    npe_pipe_reg #(.WIDTH(36)) u_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_valid[7+stage]),
      .d       ({divisor_triple[stage-1], divisor[stage-1]}),
      .q       ({divisor_triple[stage], divisor[stage]})
    );
  end

  // stages 9 to 13: c, s and inv
  logic [COEF_W:0] quotient_c;
  logic [COEF_W:0] quotient_s;
  logic [16:0] quotient_inv;
  logic remainder_s;

  npe_divider #(.QUOTIENT_W(COEF_W + 1)) u_divide_c (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[11:8]),
    .divisor_root      (root8[17:1]),
    .divisor_round     (root8[0]),
    .divisor           (divisor),
    .divisor_triple    (divisor_triple),
    .remainder_start   ({1'b0, ab8[16:1]}),
    .first_bit         (ab8[0]),
    .quotient          (quotient_c),
    .remainder_nonzero ()
  );

  npe_divider #(.QUOTIENT_W(COEF_W + 1)) u_divide_s (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[11:8]),
    .divisor_root      (root8[17:1]),
    .divisor_round     (root8[0]),
    .divisor           (divisor),
    .divisor_triple    (divisor_triple),
    .remainder_start   ({1'b0, xh_magnitude8[16:1]}),
    .first_bit         (xh_magnitude8[0]),
    .quotient          (quotient_s),
    .remainder_nonzero (remainder_s)
  );

  npe_divider #(.QUOTIENT_W(17)) u_divide_inv (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stage_valid       (stage_valid[11:8]),
    .divisor_root      (root8[17:1]),
    .divisor_round     (root8[0]),
    .divisor           (divisor),
    .divisor_triple    (divisor_triple),
    .remainder_start   (17'd16384),
    .first_bit         (1'b0),
    .quotient          (quotient_inv),
    .remainder_nonzero ()
  );

  logic [6:0] side12;
  logic negative12;
  logic zero12;

  npe_delay_line #(.WIDTH(7), .DEPTH(4)) u_side12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[11:8]),
    .d           (side8[6:0]),
    .q           (side12)
  );

  assign negative12 = side12[6];
  assign zero12 = side12[0];

  // c = min(8191, (q + 1) >> 1) and s = clamp(DIV(xh << 13, rh)), each as a high part plus carry-in
  logic saturate_c;
  logic saturate_s;
  logic [17:0] inverse_sum;
  logic [15:0] inverse_next;

  assign saturate_c = quotient_c[COEF_W] | (&quotient_c[COEF_W-1:0]);
  assign saturate_s = ~negative12 & (quotient_s[COEF_W] | (&quotient_s[COEF_W-1:0]));

  always_comb begin
    mult_c_next = quotient_c[COEF_W-1:1];
    low_c_next = quotient_c[0];
    if (zero12 || saturate_c) begin
      mult_c_next = (COEF_W-1)'(COEF_MAX);
      low_c_next = 1'b0;
    end

    mult_s_next = quotient_s[COEF_W:1];
    low_s_next = quotient_s[0] & (~negative12 | remainder_s);
    if (saturate_s) begin
      mult_s_next = COEF_W'(COEF_MAX);
      low_s_next = 1'b0;
    end
    if (zero12) begin
      mult_s_next = '0;
      low_s_next = 1'b0;
    end
  end

  // inv = (q + 1) >> 1, zero for a zero row
  assign inverse_sum = {1'b0, quotient_inv} + 18'd1;
  assign inverse_next = zero12 ? '0 : inverse_sum[16:1];

  assign negate_s_next = negative12 & ~zero12;

  // c and s leave unregistered, since every rotate-sum encodes them into a register of its own
  logic [15:0] inverse13;
  logic [4:0] exponent13;

  npe_pipe_reg #(.WIDTH(21)) u_stage13 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[12]),
    .d       ({inverse_next, side12[5:1]}),
    .q       ({inverse13, exponent13})
  );

  npe_delay_line #(.WIDTH(21), .DEPTH(2)) u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[14:13]),
    .d           ({inverse13, exponent13}),
    .q           ({inverse, exponent})
  );

  // diagonal rotation
  logic signed [ENTRY_W-1:0] diagonal11;
  logic signed [ENTRY_W-1:0] scaled13;
  logic signed [ENTRY_W-1:0] input13;

  npe_delay_line #(.WIDTH(ENTRY_W), .DEPTH(11)) u_diagonal_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[10:0]),
    .d           (diagonal),
    .q           (diagonal11)
  );

  npe_delay_line #(.WIDTH(ENTRY_W), .DEPTH(13)) u_input_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (stage_valid[12:0]),
    .d           (row_input),
    .q           (input13)
  );

  npe_scale u_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_valid    (stage_valid[12:10]),
    .entry          (diagonal11),
    .forget_k_early (stage_k[10]),
    .scaled         (scaled13)
  );

  npe_rotate_sum u_rotate (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[14:12]),
    .operand_c     (scaled13),
    .operand_s     (input13),
    .mult_c_next   (mult_c_next),
    .low_c_next    (low_c_next),
    .mult_s_next   (mult_s_next),
    .low_s_next    (low_s_next),
    .negate_s_next (negate_s_next),
    .result        (diagonal_new)
  );

endmodule
