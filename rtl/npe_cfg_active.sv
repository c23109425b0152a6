// Active datapath settings, copied from the staged ones while disabled and at a head-switch load.
// The enable follows the staged enable one cycle later, so the settings that arrive together with
// the enable are still copied in the cycle in which it rises.
module npe_cfg_active
  import npe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                staged_enable,
  input  logic [3:0]          staged_forget_k,
  input  logic [15:0]         staged_init_diag,
  input  logic [SAMPLE_W-1:0] staged_target0,
  input  logic [SAMPLE_W-1:0] staged_target1,
  input  logic [SAMPLE_W-1:0] staged_target2,
  input  logic                load_point,

  output logic                active_enable,
  output logic [3:0]          active_forget_k,
  output logic [15:0]         active_init_diag,
  output logic [SAMPLE_W-1:0] active_target0,
  output logic [SAMPLE_W-1:0] active_target1,
  output logic [SAMPLE_W-1:0] active_target2
);

  localparam int SETTINGS_W = 4 + 16 + 3 * SAMPLE_W;

  logic copy;
  logic gated_clk;
  logic [SETTINGS_W-1:0] staged;
  logic [SETTINGS_W-1:0] active;

  assign copy = !active_enable || load_point;
  assign staged = {staged_forget_k, staged_init_diag, staged_target0, staged_target1, staged_target2};

  npe_clock_gate u_gate (
    .clk     (clk),
    .enable  (copy | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_enable <= 1'b0;
    end else begin
      active_enable <= staged_enable;
    end
  end

  // reset values match the ring registers' reset values
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= {4'd6, 16'd64, {(3 * SAMPLE_W){1'b0}}};
    end else begin
      active <= staged;
    end
  end

  assign {active_forget_k, active_init_diag, active_target0, active_target1, active_target2} = active;

endmodule
