// Old factor entry scaled by beta_k, rounded half up: RHU(entry * beta_k, 17), two stages
module npe_scale
  import npe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [2:0]                stage_valid,
  input  logic signed [ENTRY_W-1:0] entry,
  input  logic [3:0]                forget_k_early,
  output logic signed [ENTRY_W-1:0] scaled
);

  localparam int BETA_W = 17;
  localparam int SUM_W = ENTRY_W + BETA_W;
  localparam int DIGITS = BETA_W / 2 + 1;

  logic [BETA_W-1:0] beta_early;
  logic [BETA_W-1:0] beta;
  logic [DIGITS-1:0][SUM_W-1:0] booth_rows;
  logic last_hot;
  logic [DIGITS:0][SUM_W-1:0] rows;
  logic [SUM_W-1:0] tree_sum;
  logic [SUM_W-1:0] tree_carry;
  logic [SUM_W-1:0] held_sum;
  logic [SUM_W-1:0] held_carry;
  logic [SUM_W-1:0] total;

  // beta is looked up a stage early and held beside the entry, so the Booth encoder starts at a local flop
  npe_beta u_beta (
    .forget_k (forget_k_early),
    .beta     (beta_early)
  );

  npe_pipe_reg #(.WIDTH(BETA_W)) u_beta_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[0]),
    .d       (beta_early),
    .q       (beta)
  );

  // partial products and tree
  npe_booth_rows #(
    .MCAND_W  (ENTRY_W),
    .MPLIER_W (BETA_W),
    .OUT_W    (SUM_W)
  ) u_booth (
    .multiplicand   (entry),
    .multiplier     (beta),
    .multiplier_low (1'b0),
    .negate         (1'b0),
    .digits         ('0),
    .rows           (booth_rows),
    .last_hot       (last_hot)
  );

  assign rows[DIGITS-1:0] = booth_rows;
  assign rows[DIGITS] = (SUM_W'(last_hot) << (2 * DIGITS - 2)) + (SUM_W'(1) << (BETA_W - 1));

  npe_csa_tree #(
    .ROWS  (DIGITS + 1),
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

  // carry-propagate add and shift
  assign total = held_sum + held_carry;

  npe_pipe_reg #(.WIDTH(ENTRY_W)) u_result_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[2]),
    .d       (total[SUM_W-1:BETA_W]),
    .q       (scaled)
  );

endmodule
