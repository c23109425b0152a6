// Clock gate, test enable on scan_en
module npe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(gclk),
    .ENA(enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
