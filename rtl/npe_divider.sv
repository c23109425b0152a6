// Restoring divider: one radix-2 step on root + round, then radix-4 steps on D and 3D.
// The numerator is the start remainder followed by one more bit and then zeros. The first step
// subtracts root + round in one adder, with ~round as the carry-in, while the boundary unit forms
// D and 3D for the later stages. The last stage is left open for the caller to register.
module npe_divider #(
  parameter int QUOTIENT_W = 15,
  parameter int STAGE_STEPS = 2,
  localparam int STEPS = (QUOTIENT_W - 1) / 2,
  localparam int STAGES = 1 + (STEPS + STAGE_STEPS - 1) / STAGE_STEPS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [STAGES-2:0]            stage_valid,
  input  logic [16:0]                  divisor_root,
  input  logic                         divisor_round,
  input  logic [STAGES-1:1][16:0]      divisor,
  input  logic [STAGES-1:1][18:0]      divisor_triple,
  input  logic [16:0]                  remainder_start,
  input  logic                         first_bit,
  output logic [QUOTIENT_W-1:0]        quotient,
  output logic                         remainder_nonzero
);

  localparam int REMAINDER_W = 17;

  // first quotient bit: {remainder, bit} - root - round
  logic [REMAINDER_W:0] shifted;
  logic [REMAINDER_W+2:0] trial_sum;
  logic first_quotient;
  logic [REMAINDER_W-1:0] first_remainder;
  logic [REMAINDER_W-1:0] remainder_start_stage;
  logic start_quotient;

  assign shifted = {remainder_start, first_bit};
  assign trial_sum = {1'b0, shifted, 1'b1} + {~{2'b00, divisor_root}, ~divisor_round};
  assign first_quotient = ~trial_sum[REMAINDER_W+2];
  assign first_remainder = first_quotient ? trial_sum[REMAINDER_W:1] : shifted[REMAINDER_W-1:0];

  npe_pipe_reg #(.WIDTH(REMAINDER_W + 1)) u_first (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (stage_valid[0]),
    .d       ({first_quotient, first_remainder}),
    .q       ({start_quotient, remainder_start_stage})
  );

  // radix-4 steps, two quotient bits each
  for (genvar n = 1; n <= STEPS; n++) begin : g_step
    localparam int STAGE = 1 + (n - 1) / STAGE_STEPS;
    localparam bit STAGE_END = (n % STAGE_STEPS == 0) && (n != STEPS);

    logic [REMAINDER_W-1:0] remainder_in;
    logic [2*n-2:0] quotient_in;
    logic [REMAINDER_W+1:0] scaled;
    logic [REMAINDER_W+2:0] trial_one;
    logic [REMAINDER_W+2:0] trial_two;
    logic [REMAINDER_W+2:0] trial_three;
    logic [1:0] digit;
    logic [REMAINDER_W-1:0] remainder_out;
    logic [2*n:0] quotient_out;
    logic [REMAINDER_W-1:0] remainder_next;
    logic [2*n:0] quotient_next;

    if (n == 1) begin : g_from_first
      assign remainder_in = remainder_start_stage;
      assign quotient_in = start_quotient;
    end else begin : g_from_step
      assign remainder_in = g_step[n-1].remainder_next;
      assign quotient_in = g_step[n-1].quotient_next;
    end

    assign scaled = {remainder_in, 2'b00};
    assign trial_one = {1'b0, scaled} - {3'b000, divisor[STAGE]};
    assign trial_two = {1'b0, scaled} - {2'b00, divisor[STAGE], 1'b0};
    assign trial_three = {1'b0, scaled} - {1'b0, divisor_triple[STAGE]};

    always_comb begin
      if (!trial_three[REMAINDER_W+2]) begin
        digit = 2'd3;
        remainder_out = trial_three[REMAINDER_W-1:0];
      end else if (!trial_two[REMAINDER_W+2]) begin
        digit = 2'd2;
        remainder_out = trial_two[REMAINDER_W-1:0];
      end else if (!trial_one[REMAINDER_W+2]) begin
        digit = 2'd1;
        remainder_out = trial_one[REMAINDER_W-1:0];
      end else begin
        digit = 2'd0;
        remainder_out = scaled[REMAINDER_W-1:0];
      end
    end

    assign quotient_out = {quotient_in, digit};

    if (STAGE_END) begin : g_reg
      npe_pipe_reg #(.WIDTH(REMAINDER_W + 2 * n + 1)) u_reg (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .enable  (stage_valid[STAGE]),
        .d       ({quotient_out, remainder_out}),
        .q       ({quotient_next, remainder_next})
      );
    end else begin : g_wire
      assign remainder_next = remainder_out;
      assign quotient_next = quotient_out;
    end
  end

  assign quotient = g_step[STEPS].quotient_out;
  assign remainder_nonzero = |g_step[STEPS].remainder_out;

endmodule
