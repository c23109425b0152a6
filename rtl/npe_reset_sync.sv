// Reset synchronizer, synchronous assertion and release
module npe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // The scan flops have no asynchronous reset, so rst_n_in is sampled like data, by the first
  // stage alone. Both edges of the pin reach the output two cycles later, and an input low for N
  // periods (N at least 2) gives the logic at least N - 1 cycles of reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n_in;
    sync_stage2 <= sync_stage1;
  end

  // released in scan mode
  assign rst_n_out = sync_stage2 | scan_mode;

endmodule
