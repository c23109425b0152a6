// Toggle handshake sender: holds a bundle for the other clock domain
module npe_toggle_sender #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             realign,
  input  logic             send,
  input  logic [WIDTH-1:0] data_in,
  input  logic             acknowledge,
  output logic             request,
  output logic [WIDTH-1:0] data_held,
  output logic             start
);

  // The acknowledge synchronizer runs through our own reset, so it has settled when the reset ends.
  logic acknowledge_sync;

  npe_sync_2ff u_acknowledge_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  // new transfer
  assign start = send && !realign && request == acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= ~request;
    end
  end

  // held bundle, stable until acknowledged
  logic held_clk;

  npe_clock_gate u_held_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    data_held <= data_in;
  end

endmodule
