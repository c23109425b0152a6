// One rotated value, sat24(RHU(c * operand_c + s * operand_s, 13)), two stages.
// The divider hands over c and |s| as a 13- or 14-bit high part plus a carry-in bit,
// and the sign of s as a negate flag, so no adder sits between division and multiply.
module npe_rotate_sum
  import npe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                stage_valid,
  input  logic signed [ENTRY_W-1:0] operand_c,
  input  logic signed [ENTRY_W-1:0] operand_s,
  input  logic [COEF_W-2:0]         mult_c,
  input  logic                      low_c,
  input  logic [COEF_W-1:0]         mult_s,
  input  logic                      low_s,
  input  logic                      negate_s,
  output logic signed [ENTRY_W-1:0] result
);

  localparam int FRACTION = COEF_W - 1;
  localparam int SUM_W = ENTRY_W + COEF_W;
  localparam int DIGITS_C = (COEF_W - 1) / 2 + 1;
  localparam int DIGITS_S = COEF_W / 2 + 1;
  localparam int ROWS = DIGITS_C + DIGITS_S + 1;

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
    .OUT_W    (SUM_W)
  ) u_booth_c (
    .multiplicand   (operand_c),
    .multiplier     (mult_c),
    .multiplier_low (low_c),
    .negate         (1'b0),
    .rows           (rows_c),
    .last_hot       (hot_c)
  );

  npe_booth_rows #(
    .MCAND_W  (ENTRY_W),
    .MPLIER_W (COEF_W),
    .OUT_W    (SUM_W)
  ) u_booth_s (
    .multiplicand   (operand_s),
    .multiplier     (mult_s),
    .multiplier_low (low_s),
    .negate         (negate_s),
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
    .enable  (stage_valid[0]),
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
    .enable  (stage_valid[1]),
    .d       (saturated),
    .q       (result)
  );

endmodule
