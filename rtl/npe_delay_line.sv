// Operand delay line, each stage gated by the valid of the row operation in front of it
module npe_delay_line #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] stage_valid,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] taps [DEPTH+1];

  assign taps[0] = d;

  for (genvar stage = 0; stage < DEPTH; stage++) begin : g_stage
    npe_pipe_reg #(.WIDTH(WIDTH)) u_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_valid[stage]),
      .d       (taps[stage]),
      .q       (taps[stage+1])
    );
  end

  assign q = taps[DEPTH];

endmodule
