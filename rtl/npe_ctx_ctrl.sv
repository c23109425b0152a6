// Head switch, active configuration and status counters.
// A switch starts when the feeder's read index reaches the marked pair. We wait a fixed drain time,
// so that every vector already formed has finished its update, then make the staged settings
// active, save the four patterns of every tile to {old head, pattern} and load {new head, pattern},
// or the initial factor where the new head has not been saved since reset.
module npe_ctx_ctrl
  import npe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              switch_start,
  input  logic [3:0]                        switch_head,
  input  logic                              head_mark,
  output logic                              det_head_busy,
  output logic                              switching,
  output logic [3:0]                        current_head,

  input  logic [NTILES-1:0]                 stat_idle,
  input  logic [NTILES-1:0][1:0]            stat_drop,
  output logic                              ctx_save,
  output logic                              ctx_load,
  output logic [1:0]                        ctx_pattern,
  output logic [NTILES-1:0][FACTOR_W-1:0]   ctx_rdata,

  output logic [NTILES-1:0]                 ctx_ram_ce,
  output logic [NTILES-1:0]                 ctx_ram_we,
  output logic [NTILES-1:0][5:0]            ctx_ram_addr,
  input  logic [NTILES-1:0][FACTOR_W-1:0]   ctx_ram_rdata,

  input  logic                              staged_enable,
  input  logic [3:0]                        staged_forget_k,
  input  logic [15:0]                       staged_init_diag,
  input  logic [SAMPLE_W-1:0]               staged_target0,
  input  logic [SAMPLE_W-1:0]               staged_target1,
  input  logic [SAMPLE_W-1:0]               staged_target2,
  output logic                              active_enable,
  output logic [3:0]                        active_forget_k,
  output logic [15:0]                       active_init_diag,
  output logic [SAMPLE_W-1:0]               active_target0,
  output logic [SAMPLE_W-1:0]               active_target1,
  output logic [SAMPLE_W-1:0]               active_target2,

  input  logic                              switch_drop,
  input  logic                              dec_drop,
  input  logic                              smp_drop,
  input  logic [1:0]                        tap_valid,
  output logic [15:0]                       vec_dropped,
  output logic [15:0]                       dec_dropped,
  output logic [15:0]                       smp_dropped,
  output logic [31:0]                       updates
);

  // switch schedule, in cycles after the decision that reached the marked pair
  localparam int DRAIN_CYCLES = 192;
  localparam int SWITCH_CYCLES = DRAIN_CYCLES + 16;
  localparam int SAVE_START = DRAIN_CYCLES;
  localparam int WRITE_START = SAVE_START + 2;
  localparam int READ_START = WRITE_START + 4;
  localparam int LOAD_START = READ_START + 1;

  logic active;
  logic busy;
  logic [7:0] count;
  logic [7:0] next_count;
  logic [3:0] new_head;
  logic [NHEADS-1:0] saved;
  logic [NTILES-1:0] load_saved;

  assign next_count = count + 8'd1;
  assign switching = active || switch_start;
  assign det_head_busy = !rst_n || busy || head_mark;

  function automatic logic in_window(input logic [7:0] value, input int start);
    return value >= 8'(start) && value < 8'(start + 4);
  endfunction

  // switch sequence
  // switch_start comes two cycles after the decision that reached the marked pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (switch_start) begin
        active <= 1'b1;
      end else if (active && count == 8'(SWITCH_CYCLES)) begin
        active <= 1'b0;
      end
      if (head_mark) begin
        busy <= 1'b1;
      end else if (active && count == 8'(SWITCH_CYCLES - 1)) begin
        busy <= 1'b0;
      end
    end
  end

  npe_pipe_reg #(.WIDTH(8)) u_count_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (switch_start || active),
    .d       (switch_start ? 8'd3 : next_count),
    .q       (count)
  );

  npe_pipe_reg #(.WIDTH(4)) u_new_head_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (switch_start),
    .d       (switch_head),
    .q       (new_head)
  );

  // context port and SRAM controls, one cycle ahead
  logic save_next;
  logic write_next;
  logic read_next;
  logic load_next;

  assign save_next = active && in_window(next_count, SAVE_START);
  assign write_next = active && in_window(next_count, WRITE_START);
  assign read_next = active && in_window(next_count, READ_START);
  assign load_next = active && in_window(next_count, LOAD_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_save <= 1'b0;
      ctx_load <= 1'b0;
      saved <= '0;
      current_head <= '0;
    end else begin
      ctx_save <= save_next;
      ctx_load <= load_next;
      if (active && next_count == 8'(WRITE_START)) begin
        saved[current_head] <= 1'b1;
      end
      if (active && next_count == 8'(READ_START)) begin
        current_head <= new_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_next) begin
      ctx_pattern <= 2'(next_count - 8'(SAVE_START));
    end else begin
      ctx_pattern <= 2'(next_count - 8'(LOAD_START));
    end
  end

  // SRAM controls and the load choice, one register set per SRAM
  // Each SRAM has its own copy, placed beside it, because its clock arrives early and a single
  // register cannot reach all eight across the block in time.
  logic [5:0] ram_addr_next;

  assign ram_addr_next = write_next ? {current_head, 2'(next_count - 8'(WRITE_START))}
                                    : {new_head, 2'(next_count - 8'(READ_START))};

  for (genvar tile = 0; tile < NTILES; tile++) begin : g_ram_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_ram_ce[tile] <= 1'b0;
        ctx_ram_we[tile] <= 1'b0;
      end else begin
        ctx_ram_ce[tile] <= write_next || read_next;
        ctx_ram_we[tile] <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      ctx_ram_addr[tile] <= ram_addr_next;
      load_saved[tile] <= saved[new_head];
    end
  end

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

  // every tile must be idle when its patterns are saved
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) (active && count == 8'(SAVE_START)) |-> &stat_idle);

  // active configuration, loaded into the registers in the last drain cycle
  logic load_point;

  assign load_point = active && count == 8'(DRAIN_CYCLES - 1);

  npe_cfg_active u_cfg (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .staged_enable    (staged_enable),
    .staged_forget_k  (staged_forget_k),
    .staged_init_diag (staged_init_diag),
    .staged_target0   (staged_target0),
    .staged_target1   (staged_target1),
    .staged_target2   (staged_target2),
    .load_point       (load_point),
    .active_enable    (active_enable),
    .active_forget_k  (active_forget_k),
    .active_init_diag (active_init_diag),
    .active_target0   (active_target0),
    .active_target1   (active_target1),
    .active_target2   (active_target2)
  );

  // loaded factor: the saved word, or delta on the diagonal
  // Each tile takes delta from a copy of its own, loaded exactly as active_init_diag is, so that
  // the eight context inputs are not all fed from one register in the middle of the block.
  for (genvar tile = 0; tile < NTILES; tile++) begin : g_rdata
    logic [15:0] init_diag;
    logic [FACTOR_W-1:0] initial_factor;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        init_diag <= 16'd64;
      end else if (!active_enable || load_point) begin
        init_diag <= staged_init_diag;
      end
    end

    always_comb begin
      initial_factor = '0;
      for (int row = 0; row < NCOL; row++) begin
        initial_factor[(row * NCOL - row * (row - 1) / 2) * ENTRY_W+:16] = init_diag;
      end
    end

    assign ctx_rdata[tile] = load_saved[tile] ? ctx_ram_rdata[tile] : initial_factor;

    copy_matches_active: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) init_diag == active_init_diag);
  end

  npe_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .tile_drop   (stat_drop),
    .switch_drop (switch_drop),
    .dec_drop    (dec_drop),
    .smp_drop    (smp_drop),
    .tap_valid   (tap_valid),
    .vec_dropped (vec_dropped),
    .dec_dropped (dec_dropped),
    .smp_dropped (smp_dropped),
    .updates     (updates)
  );

endmodule
