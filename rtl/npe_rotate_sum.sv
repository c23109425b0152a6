// One rotated value, sat24(RHU(c * operand_c + s * operand_s, 13)), over three stages.
// The divider hands over c and |s| as a 13- or 14-bit high part plus a carry-in bit, and the
// sign of s as a negate flag. We Booth-encode them before our own coefficient register, so the
// partial products start from local flops and the tree stage holds no encoder.
module npe_rotate_sum
  import npe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0]                stage_valid,
  input  logic signed [ENTRY_W-1:0] operand_c,
  input  logic signed [ENTRY_W-1:0] operand_s,
  input  logic [COEF_W-2:0]         mult_c_next,
  input  logic                      low_c_next,
  input  logic [COEF_W-1:0]         mult_s_next,
  input  logic                      low_s_next,
  input  logic                      negate_s_next,
  output logic signed [ENTRY_W-1:0] result
);

  localparam int FRACTION = COEF_W - 1;
  localparam int SUM_W = ENTRY_W + COEF_W;
  localparam int DIGITS_C = (COEF_W - 1) / 2 + 1;
  localparam int DIGITS_S = COEF_W / 2 + 1;
  localparam int ROWS = DIGITS_C + DIGITS_S + 1;

  // coefficient digits, {flip, two, one} each, in two copies for the two halves of a row
  localparam int COPIES = 2;

  logic [2*DIGITS_C:0] recoded_c;
  logic [2*DIGITS_S:0] recoded_s;
  logic [DIGITS_C-1:0][2:0] digits_c_next;
  logic [DIGITS_S-1:0][2:0] digits_s_next;
  logic [COPIES-1:0][DIGITS_C-1:0][2:0] digits_c;
  logic [COPIES-1:0][DIGITS_S-1:0][2:0] digits_s;

  assign recoded_c = (2 * DIGITS_C + 1)'({mult_c_next, low_c_next});
  assign recoded_s = (2 * DIGITS_S + 1)'({mult_s_next, low_s_next});

  always_comb begin
    for (int digit = 0; digit < DIGITS_C; digit++) begin
      digits_c_next[digit] = booth_digit(recoded_c[2*digit +: 3], 1'b0);
    end
    for (int digit = 0; digit < DIGITS_S; digit++) begin
      digits_s_next[digit] = booth_digit(recoded_s[2*digit +: 3], negate_s_next);
    end
  end

  // The top digit of c never flips and that of s is never two, because both multipliers are
  // unsigned and COEF_W is even. Those two bits stay out of the register, where they would be
  // kept as constant flops.
  localparam int HELD_W = 3 * (DIGITS_C + DIGITS_S) - 2;

  if (COEF_W % 2 != 0) begin : g_width_check
    $error("npe_rotate_sum: the constant top-digit bits assume an even COEF_W");
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [1:0] top_c;
    logic [1:0] top_s;

    npe_pipe_reg #(.WIDTH(HELD_W)) u_coefficients (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_valid[0]),
      .d       ({digits_c_next[DIGITS_C-1][1:0], digits_c_next[DIGITS_C-2:0],
                 digits_s_next[DIGITS_S-1][2], digits_s_next[DIGITS_S-1][0], digits_s_next[DIGITS_S-2:0]}),
      .q       ({top_c, digits_c[copy][DIGITS_C-2:0], top_s, digits_s[copy][DIGITS_S-2:0]})
    );

    assign digits_c[copy][DIGITS_C-1] = {1'b0, top_c};
    assign digits_s[copy][DIGITS_S-1] = {top_s[1], 1'b0, top_s[0]};
  end

  // partial products and tree
  logic [DIGITS_C-1:0][SUM_W-1:0] rows_c;
  logic [DIGITS_S-1:0][SUM_W-1:0] rows_s;
  logic hot_c;
  logic hot_s;
  logic [ROWS-1:0][SUM_W-1:0] rows;
  logic [SUM_W-1:0] tree_sum;
  logic [SUM_W-1:0] tree_carry;
  logic [SUM_W-1:0] held_sum;
  logic [SUM_W-1:0] held_carry;
  logic [SUM_W-1:0] total;
  logic [SUM_W-FRACTION-1:0] rounded;
  logic [ENTRY_W-1:0] saturated;

  npe_booth_rows #(
    .MCAND_W  (ENTRY_W),
    .MPLIER_W (COEF_W - 1),
    .ENCODED  (1'b1),
    .COPIES   (COPIES),
    .OUT_W    (SUM_W)
  ) u_booth_c (
    .multiplicand   (operand_c),
    .multiplier     ('0),
    .multiplier_low (1'b0),
    .negate         (1'b0),
    .digits         (digits_c),
    .rows           (rows_c),
    .last_hot       (hot_c)
  );

  npe_booth_rows #(
    .MCAND_W  (ENTRY_W),
    .MPLIER_W (COEF_W),
    .ENCODED  (1'b1),
    .COPIES   (COPIES),
    .OUT_W    (SUM_W)
  ) u_booth_s (
    .multiplicand   (operand_s),
    .multiplier     ('0),
    .multiplier_low (1'b0),
    .negate         (1'b0),
    .digits         (digits_s),
    .rows           (rows_s),
    .last_hot       (hot_s)
  );

  // last Booth signs and the rounding half share one row
  assign rows[DIGITS_C-1:0] = rows_c;
  assign rows[DIGITS_C+DIGITS_S-1:DIGITS_C] = rows_s;
  assign rows[ROWS-1] = (SUM_W'(hot_c) << (2 * DIGITS_C - 2))
                      + (SUM_W'(hot_s) << (2 * DIGITS_S - 2))
                      + (SUM_W'(1) << (FRACTION - 1));

  npe_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_W)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  npe_pipe_reg #(.WIDTH(2 * SUM_W)) u_tree_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[1]),
    .d       ({tree_sum, tree_carry}),
    .q       ({held_sum, held_carry})
  );

  // carry-propagate add, shift and saturate
  assign total = held_sum + held_carry;
  assign rounded = total[SUM_W-1:FRACTION];

  always_comb begin
    saturated = rounded[ENTRY_W-1:0];
    if (rounded[SUM_W-FRACTION-1:ENTRY_W-1] != {(SUM_W-FRACTION-ENTRY_W+1){rounded[SUM_W-FRACTION-1]}}) begin
      saturated = {rounded[SUM_W-FRACTION-1], {(ENTRY_W-1){~rounded[SUM_W-FRACTION-1]}}};
    end
  end

  npe_pipe_reg #(.WIDTH(ENTRY_W)) u_result_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       (saturated),
    .q       (result)
  );

endmodule
