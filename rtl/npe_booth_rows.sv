// Radix-4 Booth partial products of a signed multiplicand, sign extension folded into the rows
module npe_booth_rows #(
  parameter int MCAND_W = 24,
  parameter int MPLIER_W = 14,
  parameter bit MPLIER_SIGNED = 1'b0,
  parameter int OUT_W = 40,
  localparam int DIGITS = MPLIER_SIGNED ? (MPLIER_W + 1) / 2 : MPLIER_W / 2 + 1
) (
  input  logic signed [MCAND_W-1:0]    multiplicand,
  input  logic [MPLIER_W-1:0]          multiplier,
  input  logic                         multiplier_low,
  input  logic                         negate,
  output logic [DIGITS-1:0][OUT_W-1:0] rows,
  output logic                         last_hot
);

  // The rows sum to (multiplier + multiplier_low) * multiplicand, negated when asked,
  // modulo 2^OUT_W, once last_hot is added at weight 4^(DIGITS-1).
  // multiplier_low enters as the bit below the multiplier, which adds one to it.

  logic [2*DIGITS:0] recoded;
  logic [MCAND_W:0] single;
  logic [MCAND_W:0] double;
  logic [DIGITS-1:0] flip;

  always_comb begin
    recoded = '0;
    recoded[0] = multiplier_low;
    for (int bit_index = 0; bit_index < 2 * DIGITS; bit_index++) begin
      if (bit_index < MPLIER_W) begin
        recoded[bit_index+1] = multiplier[bit_index];
      end else if (MPLIER_SIGNED) begin
        recoded[bit_index+1] = multiplier[MPLIER_W-1];
      end
    end
  end

  assign single = {multiplicand[MCAND_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic high;
      logic middle;
      logic low;
      logic one;
      logic two;
      logic [MCAND_W:0] partial;

      high = recoded[2*digit+2];
      middle = recoded[2*digit+1];
      low = recoded[2*digit];
      one = middle ^ low;
      two = (high & ~middle & ~low) | (~high & middle & low);
      flip[digit] = high ^ negate;
      partial = ({(MCAND_W+1){one}} & single) | ({(MCAND_W+1){two}} & double);
      partial = partial ^ {(MCAND_W+1){flip[digit]}};

      // magnitude bits
      for (int bit_index = 0; bit_index < MCAND_W; bit_index++) begin
        if (bit_index + 2 * digit < OUT_W) begin
          rows[digit][bit_index+2*digit] = partial[bit_index];
        end
      end

      // sign and the folded extension constant
      if (digit == 0) begin
        if (MCAND_W < OUT_W) rows[0][MCAND_W] = partial[MCAND_W];
        if (MCAND_W + 1 < OUT_W) rows[0][MCAND_W+1] = partial[MCAND_W];
        if (MCAND_W + 2 < OUT_W) rows[0][MCAND_W+2] = ~partial[MCAND_W];
      end else begin
        if (MCAND_W + 2 * digit < OUT_W) rows[digit][MCAND_W+2*digit] = ~partial[MCAND_W];
        if (MCAND_W + 2 * digit + 1 < OUT_W) rows[digit][MCAND_W+2*digit+1] = 1'b1;
        rows[digit][2*digit-2] = flip[digit-1];
      end

      if (digit == DIGITS - 1) begin
        for (int bit_index = MCAND_W + 2 * DIGITS; bit_index < OUT_W; bit_index++) begin
          rows[digit][bit_index] = 1'b1;
        end
      end
    end
  end

  assign last_hot = flip[DIGITS-1];

endmodule
