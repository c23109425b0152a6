// Vector queue: arrival order, issue from any position, arrivals after the issue has freed its slot
module npe_vec_queue
  import npe_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int INDEX_W = $clog2(DEPTH),
  localparam int COUNT_W = $clog2(DEPTH + 1),
  localparam int DATA_W = 2 + NCOL * NOISE_W
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [1:0]                          arrive_valid,
  input  logic [1:0][1:0]                     arrive_pattern,
  input  logic [1:0][NCOL-1:0][NOISE_W-1:0]   arrive_noise,
  input  logic                                issue_fire,
  input  logic [INDEX_W-1:0]                  issue_index,
  output logic [DEPTH-1:0]                    entry_valid,
  output logic [DEPTH-1:0][1:0]               entry_pattern,
  output logic [DEPTH-1:0][NCOL-1:0][NOISE_W-1:0] entry_noise,
  output logic [1:0]                          drops,
  output logic                                empty
);

  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic [DEPTH-1:0][DATA_W-1:0] entries;
  logic [DEPTH-1:0][DATA_W-1:0] entries_next;
  logic load;

  always_comb begin
    logic [COUNT_W-1:0] position;

    entries_next = entries;
    drops = '0;

    // close the gap left by the issued entry
    for (int entry = 0; entry < DEPTH - 1; entry++) begin
      if (issue_fire && INDEX_W'(entry) >= issue_index) begin
        entries_next[entry] = entries[entry+1];
      end
    end
    position = count - COUNT_W'(issue_fire);

    // lane 0 first
    for (int lane = 0; lane < 2; lane++) begin
      if (arrive_valid[lane]) begin
        if (position < COUNT_W'(DEPTH)) begin
          entries_next[position[INDEX_W-1:0]] = {arrive_pattern[lane], arrive_noise[lane]};
          position = position + COUNT_W'(1);
        end else begin
          drops = drops + 2'd1;
        end
      end
    end
    count_next = position;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // One gate for all entries, opened by an issue or an arrival: entries that do not move
  // load their own value. A per-entry enable would wait for the issue select.
  assign load = issue_fire | (|arrive_valid);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    npe_pipe_reg #(.WIDTH(DATA_W)) u_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (load),
      .d       (entries_next[entry]),
      .q       (entries[entry])
    );

    assign entry_valid[entry] = COUNT_W'(entry) < count;
    assign entry_pattern[entry] = entries[entry][DATA_W-1:DATA_W-2];
    assign entry_noise[entry] = entries[entry][DATA_W-3:0];
  end

  assign empty = (count == '0);

endmodule
