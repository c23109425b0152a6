// Rows of the square of a 16-bit unsigned value, folded about the diagonal.
// Row i holds v_i at 2i and v_i & v_j at i+j+1 for j > i; rows i and i+9 do not
// overlap, so they share a row and nine rows remain.
module npe_square_rows #(
  parameter int OUT_W = 33
) (
  input  logic [15:0]           value,
  output logic [8:0][OUT_W-1:0] rows
);

  always_comb begin
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      int target;
      target = (i < 9) ? i : i - 9;
      rows[target][2*i] = value[i];
      for (int j = i + 1; j < 16; j++) begin
        rows[target][i+j+1] = value[i] & value[j];
      end
    end
  end

endmodule
