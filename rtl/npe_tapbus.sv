// Tap collection bus: one lane per tile row, each tile one slot in four
module npe_tapbus
  import npe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [NTILES-1:0]                   tap_valid,
  input  logic [NTILES-1:0][1:0]              tap_pattern,
  input  logic [NTILES-1:0][ORDER*TAP_W-1:0]  tap_coef,

  output logic [1:0]                          det_tap_valid,
  output logic [9:0]                          det_tap_pattern,
  output logic [2*ORDER*TAP_W-1:0]            det_tap_coef
);

  localparam int DATA_W = 4 + ORDER * TAP_W;

  // Every station inserts in the same phase. The lane moves one station a cycle, so the items
  // inserted together leave one behind the other, and the lane is empty again at the next insert.
  logic [1:0] phase;
  logic insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign insert = phase == '0;

  // holding registers
  logic [NTILES-1:0] hold_valid;
  logic [NTILES-1:0][1:0] hold_pattern;
  logic [NTILES-1:0][ORDER*TAP_W-1:0] hold_coef;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= tap_valid | (hold_valid & {NTILES{!insert}});
    end
  end

  for (genvar tile = 0; tile < NTILES; tile++) begin : g_hold
    npe_pipe_reg #(.WIDTH(2 + ORDER * TAP_W)) u_hold_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (tap_valid[tile]),
      .d       ({tap_pattern[tile], tap_coef[tile]}),
      .q       ({hold_pattern[tile], hold_coef[tile]})
    );
  end

  // The checks wait for a functional reset: from a random start, or once scan shift has begun,
  // the state before it means nothing.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      checks_armed <= 1'b0;
    end else if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // lanes, from the far column towards the detector
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [NCOLUMNS-1:0] station_valid;
    logic [NCOLUMNS-1:0][DATA_W-1:0] station_data;
    logic [NCOLUMNS-1:0] arrive_valid;
    logic [NCOLUMNS-1:0][DATA_W-1:0] arrive_data;

    for (genvar column = 0; column < NCOLUMNS; column++) begin : g_station
      localparam int TILE = lane * NCOLUMNS + column;
      logic take_hold;

      assign take_hold = insert && hold_valid[TILE];

      if (column == NCOLUMNS - 1) begin : g_end
        assign arrive_valid[column] = take_hold;
        assign arrive_data[column] = {2'(column), hold_pattern[TILE], hold_coef[TILE]};
      end else begin : g_middle
        assign arrive_valid[column] = take_hold || station_valid[column+1];
        assign arrive_data[column] = take_hold ? {2'(column), hold_pattern[TILE], hold_coef[TILE]}
                                               : station_data[column+1];
      end

      // The last station loads zeros in the cycle after an update, so the detector's fields
      // read 0 whenever their valid is 0.
      logic station_enable;
      logic [DATA_W-1:0] station_next;

      if (column == 0) begin : g_quiet
        assign station_enable = arrive_valid[column] || station_valid[column];
        assign station_next = arrive_valid[column] ? arrive_data[column] : '0;
      end else begin : g_onward
        assign station_enable = arrive_valid[column];
        assign station_next = arrive_data[column];
      end

      npe_pipe_reg #(.WIDTH(DATA_W), .CLEAR(1'b1)) u_station_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (station_enable),
        .d       (station_next),
        .q       (station_data[column])
      );

      // a tile sends at most one update in four cycles, so its holding register is free
      assert property (@(posedge clk) disable iff (!rst_n || !checks_armed || scan_en) !(tap_valid[TILE] && hold_valid[TILE] && !insert));
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_valid <= '0;
      end else begin
        station_valid <= arrive_valid;
      end
    end

    assign det_tap_valid[lane] = station_valid[0];
    assign det_tap_pattern[5*lane+:5] = {1'(lane) & station_valid[0], station_data[0][DATA_W-1:ORDER*TAP_W]};
    assign det_tap_coef[lane*ORDER*TAP_W+:ORDER*TAP_W] = station_data[0][ORDER*TAP_W-1:0];
  end

endmodule
