// Toggle handshake receiver: captures a held bundle from the other clock domain
module npe_toggle_receiver #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             realign,
  input  logic             request,
  input  logic [WIDTH-1:0] data_held,
  output logic             acknowledge,
  output logic [WIDTH-1:0] data_out
);

  // The request synchronizer runs through our own reset, and the last-seen toggle follows it in
  // every cycle, so a change is captured only outside the realignment window. The toggle passes one
  // more flop first because a sender clears it one cycle after its reset state changes, and that
  // state may resolve one edge later than the toggle here.
  logic request_sync;
  logic request_delayed;
  logic last_seen;
  logic capture;

  npe_sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(request),
    .data_out(request_sync)
  );

  always_ff @(posedge clk) begin
    request_delayed <= request_sync;
    last_seen <= request_delayed;
  end

  assign capture = request_delayed != last_seen && !realign;
  assign acknowledge = last_seen;

  // captured bundle
  logic data_clk;

  npe_clock_gate u_data_gate (
    .clk(clk),
    .enable(capture || !rst_n),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_out <= RESET_VALUE;
    end else begin
      data_out <= data_held;
    end
  end

endmodule
