// Configuration ring node and its clock crossings
//
// The ring registers live in the ring_clk domain. Their values go to the main domain as one bundle
// through a toggle handshake, and the main domain sends its status back through a second one that
// runs freely. Each side watches the other side's reset and realigns its handshakes without taking
// data during either reset and for two cycles after, and the ring side sends its whole configuration
// again once a main reset has ended.
module npe_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n_sync,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // staged configuration, clk domain
  output logic        cfg_enable,
  output logic [3:0]  cfg_forget_k,
  output logic [15:0] cfg_init_diag,
  output logic [9:0]  cfg_target0,
  output logic [9:0]  cfg_target1,
  output logic [9:0]  cfg_target2,

  // status, clk domain
  input  logic        stat_head_busy,
  input  logic [3:0]  stat_head,
  input  logic [15:0] stat_vec_dropped,
  input  logic [15:0] stat_dec_dropped,
  input  logic [15:0] stat_smp_dropped,
  input  logic [31:0] stat_updates
);

  localparam int CONFIG_W = 51;
  localparam int STATUS_W = 85;
  localparam logic [CONFIG_W-1:0] CONFIG_RESET = {1'b0, 4'd6, 16'd64, 10'd0, 10'd0, 10'd0};

  // reset windows
  logic main_in_reset;
  logic ring_realign;
  logic main_realign;

  npe_reset_window u_ring_window (
    .clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .other_rst_n(rst_n_sync),
    .other_in_reset(main_in_reset),
    .realign(ring_realign)
  );

  npe_reset_window u_main_window (
    .clk(clk),
    .rst_n(rst_n_sync),
    .other_rst_n(ring_rst_n_sync),
    .other_in_reset(),
    .realign(main_realign)
  );

  // ring registers
  logic        ring_enable;
  logic [3:0]  ring_forget_k;
  logic [15:0] ring_init_diag;
  logic [9:0]  ring_target0;
  logic [9:0]  ring_target1;
  logic [9:0]  ring_target2;
  logic        config_write;
  logic [STATUS_W-1:0] status_copy;

  npe_ring_regs u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .enable(ring_enable),
    .forget_k(ring_forget_k),
    .init_diag(ring_init_diag),
    .target0(ring_target0),
    .target1(ring_target1),
    .target2(ring_target2),
    .config_write(config_write),
    .head_busy(status_copy[84]),
    .head(status_copy[83:80]),
    .vec_dropped(status_copy[79:64]),
    .dec_dropped(status_copy[63:48]),
    .smp_dropped(status_copy[47:32]),
    .updates(status_copy[31:0])
  );

  // Configuration waiting to be sent. A main reset sets it, so that the main domain gets the whole
  // configuration again, and a ring reset alone clears it, so that nothing is sent.
  logic config_pending;
  logic config_start;

  always_ff @(posedge ring_clk) begin
    if (main_in_reset) begin
      config_pending <= 1'b1;
    end else if (!ring_rst_n_sync) begin
      config_pending <= 1'b0;
    end else if (config_write) begin
      config_pending <= 1'b1;
    end else if (config_start) begin
      config_pending <= 1'b0;
    end
  end

  // configuration crossing
  logic                config_request;
  logic                config_acknowledge;
  logic [CONFIG_W-1:0] config_held;
  logic [CONFIG_W-1:0] config_staged;

  npe_toggle_sender #(
    .WIDTH(CONFIG_W)
  ) u_config_sender (
    .clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .realign(ring_realign),
    .send(config_pending),
    .data_in({ring_enable, ring_forget_k, ring_init_diag, ring_target0, ring_target1, ring_target2}),
    .acknowledge(config_acknowledge),
    .request(config_request),
    .data_held(config_held),
    .start(config_start)
  );

  npe_toggle_receiver #(
    .WIDTH(CONFIG_W),
    .RESET_VALUE(CONFIG_RESET)
  ) u_config_receiver (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .realign(main_realign),
    .request(config_request),
    .data_held(config_held),
    .acknowledge(config_acknowledge),
    .data_out(config_staged)
  );

  assign {cfg_enable, cfg_forget_k, cfg_init_diag, cfg_target0, cfg_target1, cfg_target2} = config_staged;

  // status crossing, one snapshot after another
  logic                status_request;
  logic                status_acknowledge;
  logic [STATUS_W-1:0] status_held;

  npe_toggle_sender #(
    .WIDTH(STATUS_W)
  ) u_status_sender (
    .clk(clk),
    .rst_n(rst_n_sync),
    .scan_en(scan_en),
    .realign(main_realign),
    .send(1'b1),
    .data_in({stat_head_busy, stat_head, stat_vec_dropped, stat_dec_dropped, stat_smp_dropped, stat_updates}),
    .acknowledge(status_acknowledge),
    .request(status_request),
    .data_held(status_held),
    .start()
  );

  npe_toggle_receiver #(
    .WIDTH(STATUS_W),
    .RESET_VALUE('0)
  ) u_status_receiver (
    .clk(ring_clk),
    .rst_n(ring_rst_n_sync),
    .scan_en(scan_en),
    .realign(ring_realign),
    .request(status_request),
    .data_held(status_held),
    .acknowledge(status_acknowledge),
    .data_out(status_copy)
  );

endmodule
