// Wroxham-NPE top: feeder, dispatch and tap buses, context memories, ring node and the eight tiles
module npe_top
  import npe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        det_smp_valid,
  input  logic                        det_smp_first,
  input  logic [2:0]                  det_smp_stream,
  input  logic [2*SAMPLE_W-1:0]       det_smp_data,
  input  logic                        det_dec_valid,
  input  logic                        det_dec_first,
  input  logic [2:0]                  det_dec_stream,
  input  logic [1:0]                  det_dec_bits,
  input  logic                        det_head_valid,
  input  logic [3:0]                  det_head_id,
  output logic                        det_head_busy,
  output logic [1:0]                  det_tap_valid,
  output logic [9:0]                  det_tap_pattern,
  output logic [2*ORDER*TAP_W-1:0]    det_tap_coef,

  input  logic                        ring_clk,
  input  logic                        ring_rst_n,
  input  logic [7:0]                  ring_in_data,
  input  logic                        ring_in_frame,
  output logic [7:0]                  ring_out_data,
  output logic                        ring_out_frame,

  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  // resets
  logic rst_n_sync;
  logic ring_rst_n_sync;

  npe_reset_sync u_main_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  npe_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:NTILES*TILE_CHAINS] = '0;

  // configuration and status
  logic staged_enable;
  logic [3:0] staged_forget_k;
  logic [15:0] staged_init_diag;
  logic [SAMPLE_W-1:0] staged_target0;
  logic [SAMPLE_W-1:0] staged_target1;
  logic [SAMPLE_W-1:0] staged_target2;
  logic active_enable;
  logic [3:0] active_forget_k;
  logic [15:0] active_init_diag;
  logic [SAMPLE_W-1:0] active_target0;
  logic [SAMPLE_W-1:0] active_target1;
  logic [SAMPLE_W-1:0] active_target2;
  logic [3:0] current_head;
  logic [15:0] vec_dropped;
  logic [15:0] dec_dropped;
  logic [15:0] smp_dropped;
  logic [31:0] updates;

  npe_ring_node u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n_sync  (ring_rst_n_sync),
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .cfg_enable       (staged_enable),
    .cfg_forget_k     (staged_forget_k),
    .cfg_init_diag    (staged_init_diag),
    .cfg_target0      (staged_target0),
    .cfg_target1      (staged_target1),
    .cfg_target2      (staged_target2),
    .stat_head_busy   (det_head_busy),
    .stat_head        (current_head),
    .stat_vec_dropped (vec_dropped),
    .stat_dec_dropped (dec_dropped),
    .stat_smp_dropped (smp_dropped),
    .stat_updates     (updates)
  );

  // feeder
  logic [1:0] feed_ram_ce;
  logic [1:0] feed_ram_we;
  logic [1:0][7:0] feed_ram_addr;
  logic [1:0][63:0] feed_ram_wdata;
  logic [1:0][63:0] feed_ram_rdata;
  logic head_mark;
  logic switch_start;
  logic [3:0] switch_head;
  logic switching;
  logic dec_drop;
  logic smp_drop;
  logic switch_drop;
  logic [1:0] vec_valid;
  logic [9:0] vec_pattern;
  logic [2*NCOL*NOISE_W-1:0] vec_noise;

  npe_feeder u_feeder (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .det_smp_valid  (det_smp_valid),
    .det_smp_first  (det_smp_first),
    .det_smp_stream (det_smp_stream),
    .det_smp_data   (det_smp_data),
    .det_dec_valid  (det_dec_valid),
    .det_dec_first  (det_dec_first),
    .det_dec_stream (det_dec_stream),
    .det_dec_bits   (det_dec_bits),
    .det_head_valid (det_head_valid),
    .det_head_id    (det_head_id),
    .det_head_busy  (det_head_busy),
    .switching      (switching),
    .active_enable  (active_enable),
    .target0        (active_target0),
    .target1        (active_target1),
    .target2        (active_target2),
    .ram_ce         (feed_ram_ce),
    .ram_we         (feed_ram_we),
    .ram_addr       (feed_ram_addr),
    .ram_wdata      (feed_ram_wdata),
    .ram_rdata      (feed_ram_rdata),
    .head_mark      (head_mark),
    .switch_start   (switch_start),
    .switch_head    (switch_head),
    .dec_drop       (dec_drop),
    .smp_drop       (smp_drop),
    .switch_drop    (switch_drop),
    .vec_valid      (vec_valid),
    .vec_pattern    (vec_pattern),
    .vec_noise      (vec_noise)
  );

  npe_sram_256x64 u_feed_ram0 (
    .clk   (clk),
    .ce    (feed_ram_ce[0]),
    .we    (feed_ram_we[0]),
    .addr  (feed_ram_addr[0]),
    .wdata (feed_ram_wdata[0]),
    .rdata (feed_ram_rdata[0])
  );
  npe_sram_256x64 u_feed_ram1 (
    .clk   (clk),
    .ce    (feed_ram_ce[1]),
    .we    (feed_ram_we[1]),
    .addr  (feed_ram_addr[1]),
    .wdata (feed_ram_wdata[1]),
    .rdata (feed_ram_rdata[1])
  );

  // vector dispatch
  logic [NTILES-1:0][1:0] tile_vec_valid;
  logic [NCOLUMNS-1:0][3:0] column_pattern;
  logic [NCOLUMNS-1:0][2*NCOL*NOISE_W-1:0] column_noise;

  npe_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .in_valid       (vec_valid),
    .in_pattern     (vec_pattern),
    .in_noise       (vec_noise),
    .tile_valid     (tile_vec_valid),
    .column_pattern (column_pattern),
    .column_noise   (column_noise)
  );

  // tap collection
  logic [NTILES-1:0] tile_tap_valid;
  logic [NTILES-1:0][1:0] tile_tap_pattern;
  logic [NTILES-1:0][ORDER*TAP_W-1:0] tile_tap_coef;

  npe_tapbus u_tapbus (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .tap_valid       (tile_tap_valid),
    .tap_pattern     (tile_tap_pattern),
    .tap_coef        (tile_tap_coef),
    .det_tap_valid   (det_tap_valid),
    .det_tap_pattern (det_tap_pattern),
    .det_tap_coef    (det_tap_coef)
  );

  // head switch and contexts
  logic [NTILES-1:0] stat_idle;
  logic [NTILES-1:0][1:0] stat_drop;
  logic ctx_save;
  logic ctx_load;
  logic [1:0] ctx_pattern;
  logic [NTILES-1:0][FACTOR_W-1:0] ctx_rdata;
  logic [NTILES-1:0][FACTOR_W-1:0] ctx_wdata;
  logic [NTILES-1:0] ctx_ram_ce;
  logic [NTILES-1:0] ctx_ram_we;
  logic [NTILES-1:0][5:0] ctx_ram_addr;
  logic [NTILES-1:0][255:0] ctx_ram_word;
  logic [NTILES-1:0][FACTOR_W-1:0] ctx_ram_rdata;

  for (genvar tile = 0; tile < NTILES; tile++) begin : g_ctx_word
    assign ctx_ram_rdata[tile] = ctx_ram_word[tile][FACTOR_W-1:0];
  end

  npe_ctx_ctrl u_ctx (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_en          (scan_en),
    .switch_start     (switch_start),
    .switch_head      (switch_head),
    .head_mark        (head_mark),
    .det_head_busy    (det_head_busy),
    .switching        (switching),
    .current_head     (current_head),
    .stat_idle        (stat_idle),
    .stat_drop        (stat_drop),
    .ctx_save         (ctx_save),
    .ctx_load         (ctx_load),
    .ctx_pattern      (ctx_pattern),
    .ctx_rdata        (ctx_rdata),
    .ctx_ram_ce       (ctx_ram_ce),
    .ctx_ram_we       (ctx_ram_we),
    .ctx_ram_addr     (ctx_ram_addr),
    .ctx_ram_rdata    (ctx_ram_rdata),
    .staged_enable    (staged_enable),
    .staged_forget_k  (staged_forget_k),
    .staged_init_diag (staged_init_diag),
    .staged_target0   (staged_target0),
    .staged_target1   (staged_target1),
    .staged_target2   (staged_target2),
    .active_enable    (active_enable),
    .active_forget_k  (active_forget_k),
    .active_init_diag (active_init_diag),
    .active_target0   (active_target0),
    .active_target1   (active_target1),
    .active_target2   (active_target2),
    .switch_drop      (switch_drop),
    .dec_drop         (dec_drop),
    .smp_drop         (smp_drop),
    .tap_valid        (det_tap_valid),
    .vec_dropped      (vec_dropped),
    .dec_dropped      (dec_dropped),
    .smp_dropped      (smp_dropped),
    .updates          (updates)
  );

  npe_sram_64x256 u_ctx_ram0 (
    .clk   (clk),
    .ce    (ctx_ram_ce[0]),
    .we    (ctx_ram_we[0]),
    .addr  (ctx_ram_addr[0]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[0]}),
    .rdata (ctx_ram_word[0])
  );
  npe_sram_64x256 u_ctx_ram1 (
    .clk   (clk),
    .ce    (ctx_ram_ce[1]),
    .we    (ctx_ram_we[1]),
    .addr  (ctx_ram_addr[1]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[1]}),
    .rdata (ctx_ram_word[1])
  );
  npe_sram_64x256 u_ctx_ram2 (
    .clk   (clk),
    .ce    (ctx_ram_ce[2]),
    .we    (ctx_ram_we[2]),
    .addr  (ctx_ram_addr[2]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[2]}),
    .rdata (ctx_ram_word[2])
  );
  npe_sram_64x256 u_ctx_ram3 (
    .clk   (clk),
    .ce    (ctx_ram_ce[3]),
    .we    (ctx_ram_we[3]),
    .addr  (ctx_ram_addr[3]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[3]}),
    .rdata (ctx_ram_word[3])
  );
  npe_sram_64x256 u_ctx_ram4 (
    .clk   (clk),
    .ce    (ctx_ram_ce[4]),
    .we    (ctx_ram_we[4]),
    .addr  (ctx_ram_addr[4]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[4]}),
    .rdata (ctx_ram_word[4])
  );
  npe_sram_64x256 u_ctx_ram5 (
    .clk   (clk),
    .ce    (ctx_ram_ce[5]),
    .we    (ctx_ram_we[5]),
    .addr  (ctx_ram_addr[5]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[5]}),
    .rdata (ctx_ram_word[5])
  );
  npe_sram_64x256 u_ctx_ram6 (
    .clk   (clk),
    .ce    (ctx_ram_ce[6]),
    .we    (ctx_ram_we[6]),
    .addr  (ctx_ram_addr[6]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[6]}),
    .rdata (ctx_ram_word[6])
  );
  npe_sram_64x256 u_ctx_ram7 (
    .clk   (clk),
    .ce    (ctx_ram_ce[7]),
    .we    (ctx_ram_we[7]),
    .addr  (ctx_ram_addr[7]),
    .wdata ({{(256 - FACTOR_W){1'b0}}, ctx_wdata[7]}),
    .rdata (ctx_ram_word[7])
  );

  // tiles: 0 to 3 in the bottom row, 4 to 7 in the top row, column = index mod 4
  npe_tile u_tile0 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[0]),
    .vec_pattern   (column_pattern[0]),
    .vec_noise     (column_noise[0]),
    .tap_valid     (tile_tap_valid[0]),
    .tap_pattern   (tile_tap_pattern[0]),
    .tap_coef      (tile_tap_coef[0]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[0]),
    .ctx_wdata     (ctx_wdata[0]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[0]),
    .stat_drop     (stat_drop[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[0*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile1 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[1]),
    .vec_pattern   (column_pattern[1]),
    .vec_noise     (column_noise[1]),
    .tap_valid     (tile_tap_valid[1]),
    .tap_pattern   (tile_tap_pattern[1]),
    .tap_coef      (tile_tap_coef[1]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[1]),
    .ctx_wdata     (ctx_wdata[1]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[1]),
    .stat_drop     (stat_drop[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[1*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile2 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[2]),
    .vec_pattern   (column_pattern[2]),
    .vec_noise     (column_noise[2]),
    .tap_valid     (tile_tap_valid[2]),
    .tap_pattern   (tile_tap_pattern[2]),
    .tap_coef      (tile_tap_coef[2]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[2]),
    .ctx_wdata     (ctx_wdata[2]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[2]),
    .stat_drop     (stat_drop[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[2*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile3 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[3]),
    .vec_pattern   (column_pattern[3]),
    .vec_noise     (column_noise[3]),
    .tap_valid     (tile_tap_valid[3]),
    .tap_pattern   (tile_tap_pattern[3]),
    .tap_coef      (tile_tap_coef[3]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[3]),
    .ctx_wdata     (ctx_wdata[3]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[3]),
    .stat_drop     (stat_drop[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[3*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile4 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[4]),
    .vec_pattern   (column_pattern[0]),
    .vec_noise     (column_noise[0]),
    .tap_valid     (tile_tap_valid[4]),
    .tap_pattern   (tile_tap_pattern[4]),
    .tap_coef      (tile_tap_coef[4]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[4]),
    .ctx_wdata     (ctx_wdata[4]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[4]),
    .stat_drop     (stat_drop[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[4*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile5 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[5]),
    .vec_pattern   (column_pattern[1]),
    .vec_noise     (column_noise[1]),
    .tap_valid     (tile_tap_valid[5]),
    .tap_pattern   (tile_tap_pattern[5]),
    .tap_coef      (tile_tap_coef[5]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[5]),
    .ctx_wdata     (ctx_wdata[5]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[5]),
    .stat_drop     (stat_drop[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[5*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile6 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[6]),
    .vec_pattern   (column_pattern[2]),
    .vec_noise     (column_noise[2]),
    .tap_valid     (tile_tap_valid[6]),
    .tap_pattern   (tile_tap_pattern[6]),
    .tap_coef      (tile_tap_coef[6]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[6]),
    .ctx_wdata     (ctx_wdata[6]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[6]),
    .stat_drop     (stat_drop[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[6*TILE_CHAINS+:TILE_CHAINS])
  );
  npe_tile u_tile7 (
    .clk           (clk),
    .rst_n         (rst_n_sync),
    .vec_valid     (tile_vec_valid[7]),
    .vec_pattern   (column_pattern[3]),
    .vec_noise     (column_noise[3]),
    .tap_valid     (tile_tap_valid[7]),
    .tap_pattern   (tile_tap_pattern[7]),
    .tap_coef      (tile_tap_coef[7]),
    .ctx_save      (ctx_save),
    .ctx_load      (ctx_load),
    .ctx_pattern   (ctx_pattern),
    .ctx_rdata     (ctx_rdata[7]),
    .ctx_wdata     (ctx_wdata[7]),
    .cfg_forget_k  (active_forget_k),
    .cfg_init_diag (active_init_diag),
    .cfg_enable    (active_enable),
    .stat_idle     (stat_idle[7]),
    .stat_drop     (stat_drop[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7*TILE_CHAINS+:TILE_CHAINS]),
    .scan_out      (scan_out[7*TILE_CHAINS+:TILE_CHAINS])
  );

endmodule
