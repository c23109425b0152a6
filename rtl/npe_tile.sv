// Wroxham-NPE tile: four patterns' QR-RLS factors, their update pipeline and back-substitution.
// Vectors wait in a four-entry queue and issue in phase 0 of a four-cycle slot when their pattern
// is free; each of the NCOL rows then runs a 16-cycle row operation, with a stride of 17.
// Every port is registered at the tile boundary on both sides.
module npe_tile
  import npe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // vectors
  input  logic [1:0]                  vec_valid,
  input  logic [3:0]                  vec_pattern,
  input  logic [2*NCOL*NOISE_W-1:0]   vec_noise,

  // taps
  output logic                        tap_valid,
  output logic [1:0]                  tap_pattern,
  output logic [ORDER*TAP_W-1:0]      tap_coef,

  // context
  input  logic                        ctx_save,
  input  logic                        ctx_load,
  input  logic [1:0]                  ctx_pattern,
  input  logic [FACTOR_W-1:0]         ctx_rdata,
  output logic [FACTOR_W-1:0]         ctx_wdata,

  // configuration
  input  logic [3:0]                  cfg_forget_k,
  input  logic [15:0]                 cfg_init_diag,
  input  logic                        cfg_enable,

  // status
  output logic                        stat_idle,
  output logic [1:0]                  stat_drop,

  // test
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int STAGE_SLOTS = ROW_STRIDE * (ORDER - 1) / SLOT_CYCLES + 1;
  localparam int TAG_W = $clog2(STAGE_SLOTS);
  localparam int ROW_W = ORDER * ENTRY_W + 21;
  localparam int UPDATE_CYCLES = ORDER * ROW_STRIDE + ROW_CYCLES;
  localparam int UPDATE_LIMIT = 56;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // reset register
  // The synchronized reset enters through a flop of its own, as every other port does, and the
  // tile's logic leaves reset one cycle after the top's. The valid and control inputs are at
  // their reset values in that cycle, since the top drives them from registers that its reset
  // clears, and the scheduler's phase starts one step on, so the issue cycles at the top stay
  // where they were.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // input registers
  logic [1:0] vec_valid_q;
  logic [1:0][1:0] vec_pattern_q;
  logic [1:0][NCOL-1:0][NOISE_W-1:0] vec_noise_q;
  logic ctx_save_q;
  logic ctx_load_q;
  logic [1:0] ctx_pattern_q;
  logic [FACTOR_W-1:0] ctx_rdata_q;
  logic [3:0] forget_k_q;
  logic [15:0] init_diag_q;
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      vec_valid_q <= '0;
      ctx_save_q <= 1'b0;
      ctx_load_q <= 1'b0;
    end else begin
      vec_valid_q <= vec_valid;
      ctx_save_q <= ctx_save;
      ctx_load_q <= ctx_load;
    end
  end

  // delta is taken during reset, so the configuration registers have none
  always_ff @(posedge clk) begin
    forget_k_q <= cfg_forget_k;
    init_diag_q <= cfg_init_diag;
    enable_q <= cfg_enable;
  end

  npe_pipe_reg #(.WIDTH(4 + 2 * NCOL * NOISE_W)) u_vec_reg (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .enable  (|vec_valid),
    .d       ({vec_pattern, vec_noise}),
    .q       ({vec_pattern_q, vec_noise_q})
  );

  npe_pipe_reg #(.WIDTH(2)) u_ctx_pattern_reg (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .enable  (ctx_save | ctx_load),
    .d       (ctx_pattern),
    .q       (ctx_pattern_q)
  );

  npe_pipe_reg #(.WIDTH(FACTOR_W)) u_ctx_rdata_reg (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .enable  (ctx_load),
    .d       (ctx_rdata),
    .q       (ctx_rdata_q)
  );

  // queue and scheduler
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0][1:0] entry_pattern;
  logic [QUEUE_DEPTH-1:0][NCOL-1:0][NOISE_W-1:0] entry_noise;
  logic issue_fire;
  logic [INDEX_W-1:0] issue_index;
  logic [1:0] drops;
  logic queue_empty;

  npe_vec_queue #(.DEPTH(QUEUE_DEPTH)) u_queue (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .arrive_valid   (vec_valid_q & {2{enable_q}}),
    .arrive_pattern (vec_pattern_q),
    .arrive_noise   (vec_noise_q),
    .issue_fire     (issue_fire),
    .issue_index    (issue_index),
    .entry_valid    (entry_valid),
    .entry_pattern  (entry_pattern),
    .entry_noise    (entry_noise),
    .drops          (drops),
    .empty          (queue_empty)
  );

  logic read_valid;
  logic [1:0] read_pattern;
  logic [1:0] read_row;
  logic [NCOL-1:0][ENTRY_W-1:0] read_entries;
  logic [ROW_CYCLES-1:0] stage_valid;
  logic [ROW_CYCLES-1:0][1:0] stage_row;
  logic [ROW_CYCLES-1:0][3:0] stage_k;
  logic [NCOL-1:0][ENTRY_W-1:0] operand_entries;
  logic [NCOL-1:0][ENTRY_W-1:0] operand_inputs;
  logic [ORDER-1:0][ENTRY_W-1:0] rotated_inputs;
  logic write_valid;
  logic [1:0] write_pattern;
  logic [1:0] write_row;
  logic [TAG_W-1:0] write_tag;
  logic [NCOL-1:0][ENTRY_W-1:0] write_entries;
  logic pipeline_busy;

  npe_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .STAGE_SLOTS (STAGE_SLOTS)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .entry_valid     (entry_valid),
    .entry_pattern   (entry_pattern),
    .entry_noise     (entry_noise),
    .issue_fire      (issue_fire),
    .issue_index     (issue_index),
    .forget_k        (forget_k_q),
    .read_valid      (read_valid),
    .read_pattern    (read_pattern),
    .read_row        (read_row),
    .read_entries    (read_entries),
    .stage_valid     (stage_valid),
    .stage_row       (stage_row),
    .stage_k         (stage_k),
    .operand_entries (operand_entries),
    .operand_inputs  (operand_inputs),
    .rotated_inputs  (rotated_inputs),
    .write_valid     (write_valid),
    .write_pattern   (write_pattern),
    .write_row       (write_row),
    .write_tag       (write_tag),
    .pipeline_busy   (pipeline_busy)
  );

  // register file
  logic [FACTOR_W-1:0] context_read_data;

  npe_regfile u_regfile (
    .clk                   (clk),
    .rst_n                 (rst_n_q),
    .scan_en               (scan_en),
    .init_diag             (init_diag_q),
    .read_pattern          (read_pattern),
    .read_row              (read_row),
    .read_entries          (read_entries),
    .write_valid           (write_valid),
    .write_pattern         (write_pattern),
    .write_row             (write_row),
    .write_entries         (write_entries),
    .context_read_pattern  (ctx_pattern_q),
    .context_read_data     (context_read_data),
    .context_write         (ctx_load_q),
    .context_write_pattern (ctx_pattern_q),
    .context_write_data    (ctx_rdata_q)
  );

  // boundary unit and rotation units
  logic [COEF_W-2:0] mult_c_next;
  logic low_c_next;
  logic [COEF_W-1:0] mult_s_next;
  logic low_s_next;
  logic negate_s_next;
  logic [15:0] inverse;
  logic [4:0] exponent;

  npe_boundary u_boundary (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid),
    .stage_k       (stage_k),
    .diagonal      (operand_entries[0]),
    .row_input     (operand_inputs[0]),
    .mult_c_next   (mult_c_next),
    .low_c_next    (low_c_next),
    .mult_s_next   (mult_s_next),
    .low_s_next    (low_s_next),
    .negate_s_next (negate_s_next),
    .diagonal_new  (write_entries[0]),
    .inverse       (inverse),
    .exponent      (exponent)
  );

  for (genvar position = 1; position <= ORDER; position++) begin : g_rotation
    npe_rotation #(.POSITION(position)) u_rotation (
      .clk           (clk),
      .rst_n         (rst_n_q),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid),
      .stage_row     (stage_row),
      .stage_k       (stage_k),
      .entry         (operand_entries[position]),
      .row_input     (operand_inputs[position]),
      .mult_c_next   (mult_c_next),
      .low_c_next    (low_c_next),
      .mult_s_next   (mult_s_next),
      .low_s_next    (low_s_next),
      .negate_s_next (negate_s_next),
      .entry_new     (write_entries[position]),
      .input_new     (rotated_inputs[position-1])
    );
  end

  // staging buffer and back-substitution
  logic [ROW_W-1:0] finished_row;
  logic [ORDER-2:0][ROW_W-1:0] staged_rows;
  logic backsub_busy;

  assign finished_row = {exponent, inverse, write_entries[ORDER:1]};

  npe_staging #(
    .SLOTS (STAGE_SLOTS),
    .ROW_W (ROW_W)
  ) u_staging (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .write_valid (write_valid && write_row < 2'(ORDER - 1)),
    .write_slot  (write_tag),
    .write_row   (write_row),
    .write_data  (finished_row),
    .read_slot   (write_tag),
    .read_data   (staged_rows)
  );

  npe_backsub #(.ROW_W(ROW_W)) u_backsub (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .start         (write_valid && write_row == 2'(ORDER - 1)),
    .start_pattern (write_pattern),
    .start_rows    ({finished_row, staged_rows}),
    .tap_valid     (tap_valid),
    .tap_pattern   (tap_pattern),
    .tap_coef      (tap_coef),
    .busy          (backsub_busy)
  );

  // context read-out
  npe_pipe_reg #(.WIDTH(FACTOR_W)) u_ctx_wdata_reg (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .enable  (ctx_save_q),
    .d       (context_read_data),
    .q       (ctx_wdata)
  );

  // status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      stat_drop <= '0;
      stat_idle <= 1'b1;
    end else begin
      stat_drop <= drops;
      stat_idle <= queue_empty && vec_valid_q == '0 && !pipeline_busy && !backsub_busy;
    end
  end

  // The checks wait for a functional reset: from a random start, or once scan shift has begun,
  // the state before it means nothing.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n_q) begin
      checks_armed <= 1'b1;
    end
  end

  // A row written in cycle T is the operand of a same-pattern read in cycle T.
  bypass_to_operands: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed || scan_en)
    (read_valid && write_valid && read_pattern == write_pattern && read_row == write_row)
    |=> (operand_entries == $past(write_entries)));

  // Every update's last row is written back UPDATE_CYCLES after its row 0 was read.
  update_latency_limit: assert property (@(posedge clk) UPDATE_CYCLES <= UPDATE_LIMIT);

  update_last_write: assert property (@(posedge clk) disable iff (!rst_n_q || !checks_armed || scan_en)
    (write_valid && write_row == 2'(ORDER))
    |-> ($past(issue_fire, UPDATE_CYCLES) && $past(read_pattern, UPDATE_CYCLES) == write_pattern));

endmodule
