// Pipeline register bank behind its own clock gate
module npe_pipe_reg #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  npe_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable | ~rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // A bank that drives block outputs clears in reset, so they are never unknown.
  if (CLEAR) begin : g_clear
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge gated_clk) begin
      q <= d;
    end
  end

endmodule
