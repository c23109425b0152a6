// Radix-4 Booth partial products of a signed multiplicand, sign extension folded into the rows
module npe_booth_rows
  import npe_pkg::*;
#(
  parameter int MCAND_W = 24,
  parameter int MPLIER_W = 14,
  parameter bit MPLIER_SIGNED = 1'b0,
  parameter bit ENCODED = 1'b0,
  parameter int COPIES = 1,
  parameter int OUT_W = 40,
  localparam int DIGITS = MPLIER_SIGNED ? (MPLIER_W + 1) / 2 : MPLIER_W / 2 + 1
) (
  input  logic signed [MCAND_W-1:0]    multiplicand,
  input  logic [MPLIER_W-1:0]          multiplier,
  input  logic                         multiplier_low,
  input  logic                         negate,
  input  logic [COPIES-1:0][DIGITS-1:0][2:0] digits,
  output logic [DIGITS-1:0][OUT_W-1:0] rows,
  output logic                         last_hot
);

  // The rows sum to (multiplier + multiplier_low) * multiplicand, negated when asked,
  // modulo 2^OUT_W, once last_hot is added at weight 4^(DIGITS-1).
  // multiplier_low enters as the bit below the multiplier, which adds one to it.
  // With ENCODED the caller hands over each digit as {flip, two, one}, from a register of its
  // own, and the multiplier ports are not read. Copy k of the digits then selects the k-th
  // part of the multiplicand bits, so that no register drives a whole row.

  logic [2*DIGITS:0] recoded;
  logic [MCAND_W:0] single;
  logic [MCAND_W:0] double;
  logic [COPIES-1:0][DIGITS-1:0] one;
  logic [COPIES-1:0][DIGITS-1:0] two;
  logic [COPIES-1:0][DIGITS-1:0] flip;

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

  always_comb begin
    for (int copy = 0; copy < COPIES; copy++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        if (ENCODED) begin
          {flip[copy][digit], two[copy][digit], one[copy][digit]} = digits[copy][digit];
        end else begin
          {flip[copy][digit], two[copy][digit], one[copy][digit]} = booth_digit(recoded[2*digit +: 3], negate);
        end
      end
    end
  end

  assign single = {multiplicand[MCAND_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  always_comb begin
    rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [MCAND_W:0] partial;

      for (int bit_index = 0; bit_index <= MCAND_W; bit_index++) begin
        int copy;

        copy = bit_index * COPIES / (MCAND_W + 1);
        partial[bit_index] = (one[copy][digit] & single[bit_index]) | (two[copy][digit] & double[bit_index]);
        partial[bit_index] = partial[bit_index] ^ flip[copy][digit];
      end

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
        rows[digit][2*digit-2] = flip[0][digit-1];
      end

      if (digit == DIGITS - 1) begin
        for (int bit_index = MCAND_W + 2 * DIGITS; bit_index < OUT_W; bit_index++) begin
          rows[digit][bit_index] = 1'b1;
        end
      end
    end
  end

  assign last_hot = flip[0][DIGITS-1];

endmodule
