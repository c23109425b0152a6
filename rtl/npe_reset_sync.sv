// Reset synchronizer, synchronous assertion and release
module npe_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // The scan flops have no asynchronous reset, so rst_n_in is sampled like data. An input low for
  // N periods (N at least 2) gives at least N - 1 clean low samples, and the output rises only at
  // the second edge after the last of them, so the logic sees at least N cycles of reset.
  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      sync_stage1 <= 1'b0;
      sync_stage2 <= 1'b0;
    end else begin
      sync_stage1 <= 1'b1;
      sync_stage2 <= sync_stage1;
    end
  end

  // released in scan mode
  assign rst_n_out = sync_stage2 | scan_mode;

endmodule
