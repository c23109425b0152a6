// Noise against the target and the two vectors of each read pair
module npe_noise_window
  import npe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          pair_valid,
  input  logic                          pair_first,
  input  logic [2*SAMPLE_W-1:0]         pair_samples,
  input  logic [1:0]                    pair_bits,
  input  logic                          pair_switch,

  input  logic                          active_enable,
  input  logic [SAMPLE_W-1:0]           target0,
  input  logic [SAMPLE_W-1:0]           target1,
  input  logic [SAMPLE_W-1:0]           target2,

  output logic [1:0]                    vec_valid,
  output logic [9:0]                    vec_pattern,
  output logic [2*NCOL*NOISE_W-1:0]     vec_noise,
  output logic                          switch_drop
);

  localparam int DEPTH = ORDER + 2;
  localparam int BITS_KEPT = 6;

  logic [BITS_KEPT-1:0] bit_history;
  logic [DEPTH-1:0][NOISE_W-1:0] noise_history;
  logic [1:0] pair_count;

  // symbols before the pair, -1 after a stream start
  logic [1:0] previous_bits;

  assign previous_bits = pair_first ? 2'b00 : bit_history[1:0];

  // noise
  // With a = 2b - 1, the term -a*g is g for b = 0 and ~g + 1 for b = 1, so each lane adds the
  // sample, the three taps inverted by their bits and the count of set bits. The result stays
  // within -2048 to 2044, so the 12-bit sum never needs the saturation of the noise format.
  logic [1:0][NOISE_W-1:0] noise;
  logic [1:0][2:0] symbols;
  logic [2:0][NOISE_W-1:0] taps;

  assign taps[0] = NOISE_W'(signed'(target0));
  assign taps[1] = NOISE_W'(signed'(target1));
  assign taps[2] = NOISE_W'(signed'(target2));
  assign symbols[0] = {previous_bits[1], previous_bits[0], pair_bits[0]};
  assign symbols[1] = {previous_bits[0], pair_bits[0], pair_bits[1]};

  for (genvar lane = 0; lane < 2; lane++) begin : g_noise
    logic [NOISE_W-1:0] sample;
    logic [1:0] ones;

    assign sample = NOISE_W'(signed'(pair_samples[lane*SAMPLE_W+:SAMPLE_W]));
    assign ones = 2'(symbols[lane][0]) + 2'(symbols[lane][1]) + 2'(symbols[lane][2]);
    assign noise[lane] = sample + (taps[0] ^ {NOISE_W{symbols[lane][0]}})
                                + (taps[1] ^ {NOISE_W{symbols[lane][1]}})
                                + (taps[2] ^ {NOISE_W{symbols[lane][2]}})
                                + NOISE_W'(ones);
  end

  // history
  logic [1:0] pairs_before;
  logic form;

  assign pairs_before = pair_first ? 2'd0 : pair_count;
  assign form = pair_valid && pairs_before == 2'd2 && active_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
      vec_valid <= '0;
      switch_drop <= 1'b0;
    end else begin
      if (pair_valid) begin
        pair_count <= (pairs_before == 2'd2) ? 2'd2 : pairs_before + 2'd1;
      end
      vec_valid <= {2{form && !pair_switch}};
      // a switch drops both vectors of the pair
      switch_drop <= form && pair_switch;
    end
  end

  logic [DEPTH-1:0][NOISE_W-1:0] noise_history_next;
  logic [BITS_KEPT-1:0] bit_history_next;

  always_comb begin
    noise_history_next[0] = noise[1];
    noise_history_next[1] = noise[0];
    for (int age = 2; age < DEPTH; age++) begin
      noise_history_next[age] = noise_history[age-2];
    end
  end

  assign bit_history_next = {bit_history[BITS_KEPT-3:0], pair_bits[0], pair_bits[1]};

  npe_pipe_reg #(.WIDTH(BITS_KEPT + DEPTH * NOISE_W)) u_history_reg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (pair_valid),
    .d       ({bit_history_next, noise_history_next}),
    .q       ({bit_history, noise_history})
  );

  // vectors: lane 0 for the low sample n, lane 1 for n + 1
  assign vec_pattern[4:0] = bit_history[5:1];
  assign vec_pattern[9:5] = bit_history[4:0];

  for (genvar column = 0; column < ORDER; column++) begin : g_columns
    assign vec_noise[column*NOISE_W+:NOISE_W] = noise_history[2+column];
    assign vec_noise[(NCOL+column)*NOISE_W+:NOISE_W] = noise_history[1+column];
  end

  assign vec_noise[ORDER*NOISE_W+:NOISE_W] = noise_history[1];
  assign vec_noise[(NCOL+ORDER)*NOISE_W+:NOISE_W] = noise_history[0];

endmodule
