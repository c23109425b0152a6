// Back-substitution: taps w_{ORDER-1} down to w_0 from the new rows 0 to ORDER-1 and their reciprocals.
// Each tap takes the products with the taps already found (two stages), then num * inv
// (two stages), a shift by 5 + p (one stage) and rounding with saturation (one stage).
// The last tap's stage register drives the tile's tap outputs.
module npe_backsub
  import npe_pkg::*;
#(
  parameter int ROW_W = ORDER * ENTRY_W + 21
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        start,
  input  logic [1:0]                  start_pattern,
  input  logic [ORDER-1:0][ROW_W-1:0] start_rows,
  output logic                        tap_valid,
  output logic [1:0]                  tap_pattern,
  output logic [ORDER*TAP_W-1:0]      tap_coef,
  output logic                        busy
);

  localparam int STAGES = 4 + 6 * (ORDER - 1);
  localparam int INVERSE_AT = ORDER * ENTRY_W;
  localparam int EXPONENT_AT = INVERSE_AT + 16;
  localparam int NUM_W = ENTRY_W + 2 + $clog2(ORDER);
  localparam int PRODUCT_W = NUM_W + 17;
  localparam int TERM_W = ENTRY_W + TAP_W;
  localparam int TAP_FRACTION = 10;

  // valid and pattern through every stage
  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] stage_enable;
  logic [1:0] pattern [STAGES+1];

  assign stage_enable = {valid[STAGES-2:0], start};
  assign pattern[0] = start_pattern;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= stage_enable;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_pattern
    npe_pipe_reg #(.WIDTH(2)) u_reg (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_enable[stage]),
      .d       (pattern[stage]),
      .q       (pattern[stage+1])
    );
  end

  // Step s finds w_I, I = ORDER-1-s. Its bundle holds the taps found so far above rows 0..I.
  for (genvar s = 0; s < ORDER; s++) begin : g_step
    localparam int I = ORDER - 1 - s;
    localparam int FIRST = (s == 0) ? 0 : 4 + 6 * (s - 1);
    localparam int BUNDLE_W = s * TAP_W + (I + 1) * ROW_W;
    localparam int REST_W = s * TAP_W + I * ROW_W;

    logic [BUNDLE_W-1:0] bundle_in;
    logic [ROW_W-1:0] row;
    logic [REST_W-1:0] rest_in;
    logic [REST_W-1:0] rest_c;
    logic [REST_W-1:0] rest_d;
    logic [REST_W-1:0] rest_e;
    logic signed [NUM_W-1:0] numerator;
    logic [15:0] inverse;
    logic [4:0] exponent;
    logic [TAP_W-1:0] tap;
    logic [BUNDLE_W-ROW_W+TAP_W-1:0] bundle_out;

    if (s == 0) begin : g_from_start
      assign bundle_in = start_rows;
      assign rest_in = bundle_in[I*ROW_W-1:0];
    end else if (I == 0) begin : g_taps_only
      assign bundle_in = g_step[s-1].bundle_out;
      assign rest_in = bundle_in[BUNDLE_W-1:ROW_W];
    end else begin : g_taps_and_rows
      assign bundle_in = g_step[s-1].bundle_out;
      assign rest_in = {bundle_in[BUNDLE_W-1:(I+1)*ROW_W], bundle_in[I*ROW_W-1:0]};
    end

    assign row = bundle_in[I*ROW_W +: ROW_W];

    // numerator: R_I,ORDER minus the rounded products with the taps found so far
    if (s == 0) begin : g_plain
      assign numerator = NUM_W'($signed(row[(ORDER-I-1)*ENTRY_W +: ENTRY_W]));
      assign inverse = row[INVERSE_AT +: 16];
      assign exponent = row[EXPONENT_AT +: 5];
      assign rest_c = rest_in;
    end else begin : g_products
      localparam int TERM_DIGITS = TAP_W / 2;
      localparam int HELD_W = 2 * s * TERM_W + ENTRY_W + 21 + REST_W;

      logic [s-1:0][TERM_W-1:0] term_sum;
      logic [s-1:0][TERM_W-1:0] term_carry;
      logic [HELD_W-1:0] held_a;
      logic [s-1:0][TERM_W-1:0] held_sum;
      logic [s-1:0][TERM_W-1:0] held_carry;
      logic signed [ENTRY_W-1:0] held_last;
      logic [20:0] held_reciprocal;
      logic [REST_W-1:0] rest_b;
      logic signed [NUM_W-1:0] difference;

      for (genvar term = 0; term < s; term++) begin : g_term
        logic [TERM_DIGITS-1:0][TERM_W-1:0] booth_rows;
        logic hot;

        npe_booth_rows #(
          .MCAND_W       (ENTRY_W),
          .MPLIER_W      (TAP_W),
          .MPLIER_SIGNED (1'b1),
          .OUT_W         (TERM_W)
        ) u_booth (
          .multiplicand   (row[term*ENTRY_W +: ENTRY_W]),
          .multiplier     (rest_in[REST_W-s*TAP_W+term*TAP_W +: TAP_W]),
          .multiplier_low (1'b0),
          .negate         (1'b0),
          .digits         ('0),
          .rows           (booth_rows),
          .last_hot       (hot)
        );

        npe_csa_tree #(.ROWS(TERM_DIGITS + 1), .WIDTH(TERM_W)) u_tree (
          .rows  ({(TERM_W'(hot) << (2 * TERM_DIGITS - 2)) + (TERM_W'(1) << (TAP_FRACTION - 1)), booth_rows}),
          .sum   (term_sum[term]),
          .carry (term_carry[term])
        );
      end

      npe_pipe_reg #(.WIDTH(HELD_W)) u_stage_a (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (stage_enable[FIRST]),
        .d       ({term_sum, term_carry, row[(ORDER-I-1)*ENTRY_W +: ENTRY_W], row[INVERSE_AT +: 21], rest_in}),
        .q       (held_a)
      );

      assign {held_sum, held_carry, held_last, held_reciprocal, rest_b} = held_a;

      always_comb begin
        difference = NUM_W'(held_last);
        for (int term = 0; term < s; term++) begin
          logic [TERM_W-1:0] total;
          total = held_sum[term] + held_carry[term];
          difference = difference - NUM_W'($signed(total[TERM_W-1:TAP_FRACTION]));
        end
      end

      npe_pipe_reg #(.WIDTH(NUM_W + 21 + REST_W)) u_stage_b (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (stage_enable[FIRST+1]),
        .d       ({difference, held_reciprocal, rest_b}),
        .q       ({numerator, exponent, inverse, rest_c})
      );
    end

    localparam int C = (s == 0) ? FIRST : FIRST + 2;

    // num * inv
    localparam int INVERSE_DIGITS = 9;

    logic [INVERSE_DIGITS-1:0][PRODUCT_W-1:0] product_rows;
    logic product_hot;
    logic [PRODUCT_W-1:0] product_sum;
    logic [PRODUCT_W-1:0] product_carry;
    logic [PRODUCT_W-1:0] held_product_sum;
    logic [PRODUCT_W-1:0] held_product_carry;
    logic [4:0] exponent_c;
    logic [2:0] exponent_d;
    logic zero_c;
    logic zero_d;
    logic signed [PRODUCT_W-5:0] product;

    npe_booth_rows #(
      .MCAND_W  (NUM_W),
      .MPLIER_W (16),
      .OUT_W    (PRODUCT_W)
    ) u_booth (
      .multiplicand   (numerator),
      .multiplier     (inverse),
      .multiplier_low (1'b0),
      .negate         (1'b0),
      .digits         ('0),
      .rows           (product_rows),
      .last_hot       (product_hot)
    );

    npe_csa_tree #(.ROWS(INVERSE_DIGITS + 1), .WIDTH(PRODUCT_W)) u_tree (
      .rows  ({PRODUCT_W'(product_hot) << (2 * INVERSE_DIGITS - 2), product_rows}),
      .sum   (product_sum),
      .carry (product_carry)
    );

    npe_pipe_reg #(.WIDTH(2 * PRODUCT_W + 6 + REST_W)) u_stage_c (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_enable[C]),
      .d       ({product_sum, product_carry, exponent, inverse == '0, rest_c}),
      .q       ({held_product_sum, held_product_carry, exponent_c, zero_c, rest_d})
    );

    // the CPA stage also shifts by 8 * p[4:3], which leaves the next stage p[2:0]
    logic signed [PRODUCT_W-1:0] product_total;
    logic signed [PRODUCT_W-5:0] coarse;

    assign product_total = held_product_sum + held_product_carry;
    assign coarse = $signed(product_total[PRODUCT_W-1:4]) >>> {exponent_c[4:3], 3'b000};

    npe_pipe_reg #(.WIDTH(PRODUCT_W - 4 + 4 + REST_W)) u_stage_d (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_enable[C+1]),
      .d       ({coarse, exponent_c[2:0], zero_c, rest_d}),
      .q       ({product, exponent_d, zero_d, rest_e})
    );

    // w = sat12(RHU(num * inv, 5 + p)), zero when inv is zero
    localparam int KEPT_W = TAP_W + 2;

    logic signed [PRODUCT_W-5:0] shifted;
    logic in_range;
    logic [KEPT_W-1:0] kept;
    logic in_range_e;
    logic negative_e;
    logic zero_e;
    logic [REST_W-1:0] rest_f;
    logic signed [KEPT_W-1:0] rounded;

    // the shift keeps 14 bits and whether the rest is only sign
    always_comb begin
      shifted = product >>> exponent_d;
      kept = shifted[KEPT_W-1:0];
      in_range = (shifted[PRODUCT_W-5:KEPT_W-1] == '0) || (shifted[PRODUCT_W-5:KEPT_W-1] == '1);
    end

    npe_pipe_reg #(.WIDTH(KEPT_W + 3 + REST_W)) u_stage_e (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_enable[C+2]),
      .d       ({kept, in_range, shifted[PRODUCT_W-5], zero_d, rest_e}),
      .q       ({rounded, in_range_e, negative_e, zero_e, rest_f})
    );

    always_comb begin
      logic signed [KEPT_W:0] half;
      half = ((KEPT_W+1)'(rounded) + (KEPT_W+1)'(1)) >>> 1;
      tap = half[TAP_W-1:0];
      if (!in_range_e || (half[KEPT_W:TAP_W-1] != '0 && half[KEPT_W:TAP_W-1] != '1)) begin
        tap = {negative_e, {(TAP_W-1){~negative_e}}};
      end
      if (zero_e) begin
        tap = '0;
      end
    end

    logic [BUNDLE_W-ROW_W+TAP_W-1:0] bundle_next;

    if (s == 0) begin : g_out_first
      assign bundle_next = {tap, rest_f};
    end else if (I == 0) begin : g_out_last
      assign bundle_next = {rest_f, tap};
    end else begin : g_out_middle
      assign bundle_next = {rest_f[REST_W-1:I*ROW_W], tap, rest_f[I*ROW_W-1:0]};
    end

    npe_pipe_reg #(.WIDTH(BUNDLE_W - ROW_W + TAP_W)) u_stage_f (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (stage_enable[C+3]),
      .d       (bundle_next),
      .q       (bundle_out)
    );
  end

  assign tap_valid = valid[STAGES-1];
  assign tap_pattern = pattern[STAGES];
  assign tap_coef = g_step[ORDER-1].bundle_out;
  assign busy = |valid;

endmodule
