// Wroxham-NPE sizes and formats
package npe_pkg;

  // predictor order, set from the trial synthesis
  localparam int ORDER = 2;
  localparam int NCOL = ORDER + 1;
  localparam int NENT = NCOL * (NCOL + 1) / 2;

  // word widths
  localparam int SAMPLE_W = 10;
  localparam int NOISE_W = 12;
  localparam int ENTRY_W = 24;
  localparam int COEF_W = 14;
  localparam int TAP_W = 12;
  localparam int FACTOR_W = NENT * ENTRY_W;

  // row schedule
  localparam int ROW_CYCLES = 16;
  localparam int ROW_STRIDE = ROW_CYCLES + 1;
  localparam int SLOT_CYCLES = 4;

  // block organisation
  localparam int NTILES = 8;
  localparam int NCOLUMNS = 4;
  localparam int NPATTERNS = 32;
  localparam int NHEADS = 16;

  // radix-4 Booth digit of the multiplier bits {high, middle, low}, as {flip, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits, input logic negate);
    return {bits[2] ^ negate,
            (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]),
            bits[1] ^ bits[0]};
  endfunction

  // scan chains, from the first synthesis count
  localparam int TILE_CHAINS = 6;
  localparam int TOP_CHAINS = 3;
  localparam int RING_CHAINS = 1;
  localparam int SCAN_CHAINS = NTILES * TILE_CHAINS + TOP_CHAINS + RING_CHAINS;

endpackage
