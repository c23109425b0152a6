// Restoring square root, root = floor(sqrt(4 * radicand)), in five stages.
// Iteration n brings down two radicand bits and keeps an (n+1)-bit remainder,
// so early iterations are narrow and the stages take 5, 4, 3, 3 and 3 of them.
module npe_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [4:0]  stage_valid,
  input  logic [33:0] radicand,
  output logic [17:0] root
);

  localparam int RADICAND_W = 34;
  localparam int ITERATIONS = 18;

  function automatic bit stage_end(int iteration);
    return iteration == 5 || iteration == 9 || iteration == 12 || iteration == 15 || iteration == 18;
  endfunction

  function automatic int stage_index(int iteration);
    int index;
    index = 0;
    for (int previous = 1; previous < iteration; previous++) begin
      if (stage_end(previous)) index++;
    end
    return index;
  endfunction

  for (genvar n = 1; n <= ITERATIONS; n++) begin : g_iter
    logic [RADICAND_W-1:0] radicand_in;
    logic [1:0] pair;
    logic [n:0] remainder_out;
    logic [n-1:0] root_out;
    logic [n:0] remainder_next;
    logic [n-1:0] root_next;
    logic [RADICAND_W-1:0] radicand_next;

    if (n == 1) begin : g_first
      assign radicand_in = radicand;
    end else begin : g_later
      assign radicand_in = g_iter[n-1].radicand_next;
    end

    // two bits of 4 * radicand, most significant first
    if (n < ITERATIONS) begin : g_pair
      assign pair = radicand_in[RADICAND_W+1-2*n -: 2];
    end else begin : g_zero_pair
      assign pair = 2'b00;
    end

    if (n == 1) begin : g_trial_first
      assign root_out = (pair != 2'b00);
      assign remainder_out = (pair != 2'b00) ? pair - 2'd1 : pair;
    end else begin : g_trial
      logic [n+1:0] shifted;
      logic [n+2:0] trial;

      assign shifted = {g_iter[n-1].remainder_next, pair};
      assign trial = {1'b0, shifted} - {2'b00, g_iter[n-1].root_next, 2'b01};
      assign root_out = {g_iter[n-1].root_next, ~trial[n+2]};
      assign remainder_out = trial[n+2] ? shifted[n:0] : trial[n:0];
    end

    if (stage_end(n)) begin : g_reg
      if (n == ITERATIONS) begin : g_last
        npe_pipe_reg #(.WIDTH(n)) u_reg (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .enable  (stage_valid[stage_index(n)]),
          .d       (root_out),
          .q       (root_next)
        );
        assign remainder_next = '0;
        assign radicand_next = '0;
      end else begin : g_middle
        npe_pipe_reg #(.WIDTH(2 * n + 1 + RADICAND_W)) u_reg (
          .clk     (clk),
          .rst_n   (rst_n),
          .scan_en (scan_en),
          .enable  (stage_valid[stage_index(n)]),
          .d       ({remainder_out, root_out, radicand_in}),
          .q       ({remainder_next, root_next, radicand_next})
        );
      end
    end else begin : g_wire
      assign remainder_next = remainder_out;
      assign root_next = root_out;
      assign radicand_next = radicand_in;
    end
  end

  assign root = g_iter[ITERATIONS].root_next;

endmodule
