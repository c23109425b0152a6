// Scheduler: slot phase, same-pattern interlock, issue from the queue, and the row pipeline's control.
// A vector issues in phase 0 of a slot and reads row 0 at once; each finished row hands its
// rotated inputs to the next row, which reads one cycle after the write-back (stride 17).
// The stage registers carry valid, pattern, row, staging tag and k beside the datapath.
module npe_scheduler
  import npe_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4,
  parameter int STAGE_SLOTS = 5,
  localparam int INDEX_W = $clog2(QUEUE_DEPTH),
  localparam int TAG_W = $clog2(STAGE_SLOTS)
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // queue
  input  logic [QUEUE_DEPTH-1:0]                   entry_valid,
  input  logic [QUEUE_DEPTH-1:0][1:0]              entry_pattern,
  input  logic [QUEUE_DEPTH-1:0][NCOL-1:0][NOISE_W-1:0] entry_noise,
  output logic                                     issue_fire,
  output logic [INDEX_W-1:0]                       issue_index,
  input  logic [3:0]                               forget_k,

  // register file row read port
  output logic                                     read_valid,
  output logic [1:0]                               read_pattern,
  output logic [1:0]                               read_row,
  input  logic [NCOL-1:0][ENTRY_W-1:0]             read_entries,

  // row pipeline
  output logic [ROW_CYCLES-1:0]                    stage_valid,
  output logic [ROW_CYCLES-1:0][1:0]               stage_row,
  output logic [ROW_CYCLES-1:0][3:0]               stage_k,
  output logic [NCOL-1:0][ENTRY_W-1:0]             operand_entries,
  output logic [NCOL-1:0][ENTRY_W-1:0]             operand_inputs,
  input  logic [ORDER-1:0][ENTRY_W-1:0]            rotated_inputs,

  // write-back
  output logic                                     write_valid,
  output logic [1:0]                               write_pattern,
  output logic [1:0]                               write_row,
  output logic [TAG_W-1:0]                         write_tag,

  output logic                                     pipeline_busy
);

  localparam int BUSY_SLOTS = ROW_CYCLES / SLOT_CYCLES - 1;
  localparam int BUSY_W = $clog2(BUSY_SLOTS + 1);
  localparam int META_W = 2 + 2 + TAG_W + 4;

  // slot phase
  // The tile's reset comes through its port register, one cycle after the top's, so the phase
  // is 1 during reset: it is then 0 in the cycles r + 2 + 4m at the top, where r is the first
  // cycle with rst_n high at the top's pin.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // same-pattern interlock, counted in slots
  logic [BUSY_W-1:0] busy_slots [4];
  logic [3:0] pattern_free;

  for (genvar pattern = 0; pattern < 4; pattern++) begin : g_interlock
    assign pattern_free[pattern] = (busy_slots[pattern] == '0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy_slots[pattern] <= '0;
      end else if (phase == 2'd0) begin
        if (issue_fire && entry_pattern[issue_index] == 2'(pattern)) begin
          busy_slots[pattern] <= BUSY_W'(BUSY_SLOTS);
        end else if (busy_slots[pattern] != '0) begin
          busy_slots[pattern] <= busy_slots[pattern] - BUSY_W'(1);
        end
      end
    end
  end

  // oldest entry whose pattern is free
  always_comb begin
    issue_fire = 1'b0;
    issue_index = '0;
    for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
      if (phase == 2'd0 && entry_valid[entry] && pattern_free[entry_pattern[entry]]) begin
        issue_fire = 1'b1;
        issue_index = INDEX_W'(entry);
      end
    end
  end

  // staging tag, one per issued vector
  logic [TAG_W-1:0] issue_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_tag <= '0;
    end else if (issue_fire) begin
      issue_tag <= (issue_tag == TAG_W'(STAGE_SLOTS - 1)) ? '0 : issue_tag + TAG_W'(1);
    end
  end

  // hand-off to the next row
  logic handoff_load;
  logic handoff_valid;
  logic [1:0] handoff_pattern;
  logic [1:0] handoff_row;
  logic [TAG_W-1:0] handoff_tag;
  logic [3:0] handoff_k;
  logic [ORDER-1:0][ENTRY_W-1:0] handoff_inputs;
  logic [META_W-1:0] stage_meta [ROW_CYCLES];

  assign handoff_load = stage_valid[ROW_CYCLES-1] && stage_row[ROW_CYCLES-1] != 2'(ORDER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
    end else begin
      handoff_valid <= handoff_load;
    end
  end

  npe_pipe_reg #(.WIDTH(META_W + ORDER * ENTRY_W)) u_handoff (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (handoff_load),
    .d       ({write_pattern, stage_row[ROW_CYCLES-1] + 2'd1, write_tag, stage_k[ROW_CYCLES-1], rotated_inputs}),
    .q       ({handoff_pattern, handoff_row, handoff_tag, handoff_k, handoff_inputs})
  );

  // row read: a new vector's row 0, or the next row of a vector in flight
  logic [NCOL-1:0][ENTRY_W-1:0] next_inputs;
  logic [META_W-1:0] next_meta;

  assign read_valid = issue_fire | handoff_valid;
  assign read_pattern = handoff_valid ? handoff_pattern : entry_pattern[issue_index];
  assign read_row = handoff_valid ? handoff_row : 2'd0;

  always_comb begin
    for (int column = 0; column < NCOL; column++) begin
      next_inputs[column] = ENTRY_W'($signed(entry_noise[issue_index][column])) << 6;
      if (handoff_valid) begin
        next_inputs[column] = (column < ORDER) ? handoff_inputs[column] : '0;
      end
    end
  end

  assign next_meta = handoff_valid ? {handoff_pattern, handoff_row, handoff_tag, handoff_k}
                                   : {read_pattern, 2'd0, issue_tag, forget_k};

  // stage 0 holds the operands
  logic [ROW_CYCLES-1:0] valid_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= {valid_chain[ROW_CYCLES-2:0], read_valid};
    end
  end

  assign stage_valid = valid_chain;

  npe_pipe_reg #(.WIDTH(2 * NCOL * ENTRY_W + META_W)) u_stage0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       ({read_entries, next_inputs, next_meta}),
    .q       ({operand_entries, operand_inputs, stage_meta[0]})
  );

  for (genvar stage = 1; stage < ROW_CYCLES; stage++) begin : g_meta
    npe_pipe_reg #(.WIDTH(META_W)) u_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_valid[stage-1]),
      .d       (stage_meta[stage-1]),
      .q       (stage_meta[stage])
    );
  end

  for (genvar stage = 0; stage < ROW_CYCLES; stage++) begin : g_meta_split
    assign stage_row[stage] = stage_meta[stage][TAG_W+5:TAG_W+4];
    assign stage_k[stage] = stage_meta[stage][3:0];
  end

  // write-back in the cycle after stage 15 fills
  assign write_valid = stage_valid[ROW_CYCLES-1];
  assign write_pattern = stage_meta[ROW_CYCLES-1][META_W-1:META_W-2];
  assign write_row = stage_row[ROW_CYCLES-1];
  assign write_tag = stage_meta[ROW_CYCLES-1][TAG_W+3:4];

  assign pipeline_busy = (|valid_chain) | handoff_valid;

  // The checks wait for a functional reset: from a random start, or once scan shift has begun,
  // the state before it means nothing.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // one row read port, so one row operation starts and, 16 cycles later, one ends per cycle
  one_start_per_cycle: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en)
    !(issue_fire && handoff_valid));

  // the interlock leaves no older operation on the row being read still in flight
  logic read_conflict;

  always_comb begin
    read_conflict = 1'b0;
    for (int stage = 0; stage < ROW_CYCLES - 1; stage++) begin
      if (read_valid && stage_valid[stage]
          && stage_meta[stage][META_W-1:META_W-2] == read_pattern
          && stage_row[stage] == read_row) begin
        read_conflict = 1'b1;
      end
    end
  end

  interlock_holds: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !read_conflict);

endmodule
