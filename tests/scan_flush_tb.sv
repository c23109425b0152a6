// Scan shift through every chain of a level's netlist: each chain gives back its input after its length
module scan_flush_tb;

  parameter int CHAINS = 6;
  parameter int MAX_CYCLES = 4096;
  localparam int EXTRA = 64;

  int length [CHAINS];
  bit invert [CHAINS];
  bit history [CHAINS][MAX_CYCLES];
  int matched [CHAINS];
  int inverted [CHAINS];
  int first_miss [CHAINS];

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // device, every functional input held low
`ifdef SCAN_TOP
  npe_top dut (
    .clk(clk), .rst_n(1'b1),
    .det_smp_valid(1'b0), .det_smp_first(1'b0), .det_smp_stream(3'b0), .det_smp_data(20'b0),
    .det_dec_valid(1'b0), .det_dec_first(1'b0), .det_dec_stream(3'b0), .det_dec_bits(2'b0),
    .det_head_valid(1'b0), .det_head_id(4'b0),
    .det_head_busy(), .det_tap_valid(), .det_tap_pattern(), .det_tap_coef(),
    .ring_clk(clk), .ring_rst_n(1'b1), .ring_in_data(8'b0), .ring_in_frame(1'b0),
    .ring_out_data(), .ring_out_frame(),
    .scan_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`else
  npe_tile dut (
    .clk(clk), .rst_n(1'b1),
    .vec_valid(2'b0), .vec_pattern(4'b0), .vec_noise(72'b0),
    .tap_valid(), .tap_pattern(), .tap_coef(),
    .ctx_save(1'b0), .ctx_load(1'b0), .ctx_pattern(2'b0), .ctx_rdata(144'b0), .ctx_wdata(),
    .cfg_forget_k(4'b0), .cfg_init_diag(16'b0), .cfg_enable(1'b0),
    .stat_idle(), .stat_drop(),
    .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );
`endif

  // chain lengths and inversions, as traced from the layout
  initial begin
    string path;
    int file;
    int cycles;
    int failures;
    logic [31:0] state [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int index;
      int bits;
      int odd;
      if ($fscanf(file, "%d %d %d", index, bits, odd) != 3 || index != i) $fatal(1, "chain %0d: unreadable line in %s", i, path);
      length[i] = bits;
      invert[i] = odd[0];
      if (bits + EXTRA > cycles) cycles = bits + EXTRA;
      state[i] = 32'h1 + 32'h9e37_79b9 * (i + 1);
      first_miss[i] = -1;
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) $fatal(1, "a chain of %0d flops is longer than the bench allows", cycles - EXTRA);

    // shift
    // Each bit goes in while the clock is low and is compared, once it has passed every flop of
    // its chain, one cycle before the edge that would move it on.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          bit expected;
          expected = history[i][cycle - length[i]] ^ invert[i];
          if (scan_out[i] === expected) matched[i]++;
          else if (scan_out[i] === !expected) inverted[i]++;
          if (scan_out[i] !== expected && first_miss[i] < 0) first_miss[i] = cycle;
        end
        state[i] = {state[i][30:0], state[i][31] ^ state[i][21] ^ state[i][1] ^ state[i][0]};
        history[i][cycle] = state[i][0];
        scan_in[i] = state[i][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // verdict
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int compared;
      compared = cycles - length[i];
      if (matched[i] == compared) begin
        $display("CHAIN %0d length %0d inversion %0d: ok, %0d bits", i, length[i], invert[i], compared);
      end else if (inverted[i] == compared) begin
        $display("CHAIN %0d length %0d inversion %0d: inverted, %0d bits", i, length[i], invert[i], compared);
        failures++;
      end else begin
        $display("CHAIN %0d length %0d inversion %0d: broken, %0d of %0d bits right, first miss at cycle %0d",
                 i, length[i], invert[i], matched[i], compared, first_miss[i]);
        failures++;
      end
    end
    $display("SCAN FLUSH %s: %0d chains, %0d failed", failures ? "FAIL" : "PASS", CHAINS, failures);
    $finish;
  end

endmodule
