// Drop and update counters for the status registers
module npe_counters
  import npe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [NTILES-1:0][1:0]  tile_drop,
  input  logic                    switch_drop,
  input  logic                    dec_drop,
  input  logic                    smp_drop,
  input  logic [1:0]              tap_valid,

  output logic [15:0]             vec_dropped,
  output logic [15:0]             dec_dropped,
  output logic [15:0]             smp_dropped,
  output logic [31:0]             updates
);

  // vector drops of one cycle, summed a cycle ahead of the count
  logic [4:0] drop_sum;
  logic [4:0] drop_sum_next;

  always_comb begin
    drop_sum_next = {3'b000, switch_drop, 1'b0};
    for (int tile = 0; tile < NTILES; tile++) begin
      drop_sum_next = drop_sum_next + 5'(tile_drop[tile]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_sum <= '0;
    end else begin
      drop_sum <= drop_sum_next;
    end
  end

  // saturating drop counts
  logic [4:0] increment [3];

  assign increment[0] = drop_sum;
  assign increment[1] = 5'(dec_drop);
  assign increment[2] = 5'(smp_drop);

  for (genvar index = 0; index < 3; index++) begin : g_drop
    logic gated_clk;
    logic [15:0] count;
    logic [16:0] sum;

    assign sum = {1'b0, count} + 17'(increment[index]);

    npe_clock_gate u_gate (
      .clk     (clk),
      .enable  ((|increment[index]) | ~rst_n),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  assign vec_dropped = g_drop[0].count;
  assign dec_dropped = g_drop[1].count;
  assign smp_dropped = g_drop[2].count;

  // tap updates sent, wrapping, a cycle behind the tap bus
  logic [1:0] update_increment;
  logic updates_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_increment <= '0;
    end else begin
      update_increment <= 2'(tap_valid[0]) + 2'(tap_valid[1]);
    end
  end

  npe_clock_gate u_updates_gate (
    .clk     (clk),
    .enable  ((|update_increment) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (updates_clk)
  );

  always_ff @(posedge updates_clk) begin
    if (!rst_n) begin
      updates <= '0;
    end else begin
      updates <= updates + 32'(update_increment);
    end
  end

endmodule
