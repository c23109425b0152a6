// Realignment window of one side of the clock crossing
module npe_reset_window (
  input  logic clk,
  input  logic rst_n,
  input  logic other_rst_n,
  output logic other_in_reset,
  output logic realign
);

  // The other side's reset state is synchronized through our own reset too, so it is valid as soon
  // as our reset ends.
  logic other_running;

  npe_sync_2ff u_other_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(other_rst_n),
    .data_out(other_running)
  );

  assign other_in_reset = !other_running;

  // two cycles after either reset
  logic [1:0] settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n || other_in_reset) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign realign = !rst_n || other_in_reset || settle_count != 2'd0;

endmodule
