// Carry-save reduction of many rows to a sum and a carry row
module npe_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // each level turns every group of three rows into two
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(level > 0 ? level - 1 : 0);
    localparam int OUT_ROWS = rows_after(level);

    logic [WIDTH-1:0] level_rows [OUT_ROWS];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign level_rows[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int GROUPS = IN_ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-1:0] majority;

        assign first = g_level[level-1].level_rows[3*group];
        assign second = g_level[level-1].level_rows[3*group+1];
        assign third = g_level[level-1].level_rows[3*group+2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign level_rows[2*group] = first ^ second ^ third;
        assign level_rows[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar rest = 0; rest < IN_ROWS - 3 * GROUPS; rest++) begin : g_pass
        assign level_rows[2*GROUPS+rest] = g_level[level-1].level_rows[3*GROUPS+rest];
      end
    end
  end

  if (rows_after(LEVELS) == 1) begin : g_single
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = g_level[LEVELS].level_rows[1];
  end

endmodule
