// Factor register file: four patterns of the upper-triangular factor, one clock gate per pattern and row.
// The row read port sees the row write port of the same cycle through the bypass, so a vector
// that reads a row in the cycle its predecessor writes it gets the new row.
// The context port reads and writes a whole pattern; reset loads delta times the identity.
module npe_regfile
  import npe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [15:0]                  init_diag,

  // row read
  input  logic [1:0]                   read_pattern,
  input  logic [1:0]                   read_row,
  output logic [NCOL-1:0][ENTRY_W-1:0] read_entries,

  // row write
  input  logic                         write_valid,
  input  logic [1:0]                   write_pattern,
  input  logic [1:0]                   write_row,
  input  logic [NCOL-1:0][ENTRY_W-1:0] write_entries,

  // whole pattern
  input  logic [1:0]                   context_read_pattern,
  output logic [FACTOR_W-1:0]          context_read_data,
  input  logic                         context_write,
  input  logic [1:0]                   context_write_pattern,
  input  logic [FACTOR_W-1:0]          context_write_data
);

  // entry index of row r, position d (column r + d) in the row-major upper triangle
  function automatic int entry_index(int row, int position);
    int index;
    index = 0;
    for (int previous = 0; previous < row; previous++) begin
      index += NCOL - previous;
    end
    return index + position;
  endfunction

  wire [NENT-1:0][ENTRY_W-1:0] factor [4];

  for (genvar pattern = 0; pattern < 4; pattern++) begin : g_pattern
    logic context_hit;

    assign context_hit = context_write && context_write_pattern == 2'(pattern);

    for (genvar row = 0; row < NCOL; row++) begin : g_row
      logic enable;
      logic gated_clk;

      assign enable = context_hit || (write_valid && write_pattern == 2'(pattern) && write_row == 2'(row));

      npe_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable | ~rst_n),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      for (genvar position = 0; position < NCOL - row; position++) begin : g_entry
        localparam int INDEX = entry_index(row, position);

        logic [ENTRY_W-1:0] stored;

        always_ff @(posedge gated_clk) begin
          if (!rst_n) begin
            stored <= (position == 0) ? ENTRY_W'(init_diag) : '0;
          end else if (context_hit) begin
            stored <= context_write_data[INDEX*ENTRY_W +: ENTRY_W];
          end else begin
            stored <= write_entries[position];
          end
        end

        assign factor[pattern][INDEX] = stored;
      end
    end
  end

  // row read with write-to-read bypass
  logic bypass;

  assign bypass = write_valid && write_pattern == read_pattern && write_row == read_row;

  always_comb begin
    read_entries = '0;
    for (int row = 0; row < NCOL; row++) begin
      if (read_row == 2'(row)) begin
        for (int position = 0; position < NCOL - row; position++) begin
          read_entries[position] = factor[read_pattern][entry_index(row, position)];
        end
      end
    end
    if (bypass) begin
      read_entries = write_entries;
    end
  end

  assign context_read_data = factor[context_read_pattern];

endmodule
