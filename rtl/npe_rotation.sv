// Rotation unit for one off-diagonal column position of the row being updated.
// It scales the old entry by beta_k, then rotates the (entry, input) pair by (c, s)
// into the new entry and the input passed on to the next row.
module npe_rotation
  import npe_pkg::*;
#(
  parameter int POSITION = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [ROW_CYCLES-1:0]      stage_valid,
  input  logic [ROW_CYCLES-1:0][1:0] stage_row,
  input  logic [ROW_CYCLES-1:0][3:0] stage_k,
  input  logic signed [ENTRY_W-1:0]  entry,
  input  logic signed [ENTRY_W-1:0]  row_input,
  input  logic [COEF_W-2:0]          mult_c_next,
  input  logic                       low_c_next,
  input  logic [COEF_W-1:0]          mult_s_next,
  input  logic                       low_s_next,
  input  logic                       negate_s_next,
  output logic signed [ENTRY_W-1:0]  entry_new,
  output logic signed [ENTRY_W-1:0]  input_new
);

  // rows shorter than this position leave the unit idle
  logic [ROW_CYCLES-1:0] active;

  for (genvar stage = 0; stage < ROW_CYCLES; stage++) begin : g_active
    assign active[stage] = stage_valid[stage] & (stage_row[stage] <= 2'(ORDER - POSITION));
  end

  logic signed [ENTRY_W-1:0] entry11;
  logic signed [ENTRY_W-1:0] scaled13;
  logic signed [ENTRY_W-1:0] input13;

  npe_delay_line #(.WIDTH(ENTRY_W), .DEPTH(11)) u_entry_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (active[10:0]),
    .d           (entry),
    .q           (entry11)
  );

  npe_delay_line #(.WIDTH(ENTRY_W), .DEPTH(13)) u_input_delay (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .stage_valid (active[12:0]),
    .d           (row_input),
    .q           (input13)
  );

  npe_scale u_scale (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stage_valid    (active[12:10]),
    .entry          (entry11),
    .forget_k_early (stage_k[10]),
    .scaled         (scaled13)
  );

  // new entry: c * b + s * x
  npe_rotate_sum u_rotate_entry (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_valid   (active[14:12]),
    .operand_c     (scaled13),
    .operand_s     (input13),
    .mult_c_next   (mult_c_next),
    .low_c_next    (low_c_next),
    .mult_s_next   (mult_s_next),
    .low_s_next    (low_s_next),
    .negate_s_next (negate_s_next),
    .result        (entry_new)
  );

  // passed input: c * x - s * b
  npe_rotate_sum u_rotate_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .stage_valid   (active[14:12]),
    .operand_c     (input13),
    .operand_s     (scaled13),
    .mult_c_next   (mult_c_next),
    .low_c_next    (low_c_next),
    .mult_s_next   (mult_s_next),
    .low_s_next    (low_s_next),
    .negate_s_next (~negate_s_next),
    .result        (input_new)
  );

endmodule
