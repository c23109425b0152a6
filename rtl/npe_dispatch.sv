// Vector broadcast along the central channel, one station per tile column
module npe_dispatch
  import npe_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,

  input  logic [1:0]                                  in_valid,
  input  logic [9:0]                                  in_pattern,
  input  logic [2*NCOL*NOISE_W-1:0]                   in_noise,

  output logic [NTILES-1:0][1:0]                      tile_valid,
  output logic [NCOLUMNS-1:0][3:0]                    column_pattern,
  output logic [NCOLUMNS-1:0][2*NCOL*NOISE_W-1:0]     column_noise
);

  localparam int DATA_W = 4 + 2 * NCOL * NOISE_W;

  // lanes arriving at each station, kept only while a tile further along wants them
  logic [1:0] arrive_valid [NCOLUMNS];
  logic [1:0][2:0] arrive_tile [NCOLUMNS];
  logic [DATA_W-1:0] arrive_data [NCOLUMNS];
  logic [DATA_W-1:0] station_data [NCOLUMNS];
  logic [NTILES-1:0][1:0] tile_valid_next;

  assign arrive_valid[0] = in_valid;
  assign arrive_tile[0][0] = in_pattern[4:2];
  assign arrive_tile[0][1] = in_pattern[9:7];
  assign arrive_data[0] = {in_pattern[6:5], in_pattern[1:0], in_noise};

  for (genvar column = 0; column < NCOLUMNS; column++) begin : g_station
    logic [1:0] bottom_valid;
    logic [1:0] top_valid;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign bottom_valid[lane] = arrive_valid[column][lane] && arrive_tile[column][lane] == 3'(column);
      assign top_valid[lane] = arrive_valid[column][lane] && arrive_tile[column][lane] == 3'(column + NCOLUMNS);
    end

    assign tile_valid_next[column] = bottom_valid;
    assign tile_valid_next[column+NCOLUMNS] = top_valid;

    if (column < NCOLUMNS - 1) begin : g_onward
      logic [1:0] onward_valid;

      for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        assign onward_valid[lane] = arrive_valid[column][lane] && arrive_tile[column][lane][1:0] > 2'(column);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          arrive_valid[column+1] <= '0;
        end else begin
          arrive_valid[column+1] <= onward_valid;
        end
      end

      npe_pipe_reg #(.WIDTH(6 + DATA_W)) u_data_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (|arrive_valid[column]),
        .d       ({arrive_tile[column], arrive_data[column]}),
        .q       ({arrive_tile[column+1], station_data[column]})
      );

      assign arrive_data[column+1] = station_data[column];
    end else begin : g_last
      npe_pipe_reg #(.WIDTH(DATA_W)) u_data_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (|arrive_valid[column]),
        .d       (arrive_data[column]),
        .q       (station_data[column])
      );
    end

    assign column_pattern[column] = station_data[column][DATA_W-1:DATA_W-4];
    assign column_noise[column] = station_data[column][2*NCOL*NOISE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= tile_valid_next;
    end
  end

endmodule
