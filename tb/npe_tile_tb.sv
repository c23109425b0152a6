// Wroxham-NPE tile testbench, at the tile's own ports
module npe_tile_tb;

  import npe_pkg::*;

  localparam int TAP_BITS = ORDER * TAP_W;
  localparam int NOISE_BITS = 2 * NCOL * NOISE_W;
  localparam int STIM_W = 104;
  localparam int MAX_CYCLES = 1 << 13;
  localparam int MAX_WORDS = 1 << 7;

  // stim word fields
  localparam int RST_BIT = 0;
  localparam int VALID_BIT = 1;
  localparam int PATTERN_BIT = 3;
  localparam int NOISE_BIT = 7;
  localparam int SAVE_BIT = 79;
  localparam int LOAD_BIT = 80;
  localparam int CTX_PATTERN_BIT = 81;
  localparam int K_BIT = 83;
  localparam int DELTA_BIT = 87;
  localparam int ENABLE_BIT = 103;

  // expect word fields
  localparam int JUDGE_BIT = 0;
  localparam int TAP_VALID_BIT = 1;
  localparam int TAP_PATTERN_BIT = 2;
  localparam int TAP_COEF_BIT = 4;
  localparam int IDLE_BIT = 28;
  localparam int DROP_BIT = 29;
  localparam int SAVE_CHECK_BIT = 31;
  localparam int EXPECT_W = 32;

  // tile ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [1:0]             vec_valid = '0;
  logic [3:0]             vec_pattern = '0;
  logic [NOISE_BITS-1:0]  vec_noise = '0;
  logic                   tap_valid;
  logic [1:0]             tap_pattern;
  logic [TAP_BITS-1:0]    tap_coef;
  logic                   ctx_save = 1'b0;
  logic                   ctx_load = 1'b0;
  logic [1:0]             ctx_pattern = '0;
  logic [FACTOR_W-1:0]    ctx_rdata = '0;
  logic [FACTOR_W-1:0]    ctx_wdata;
  logic [3:0]             cfg_forget_k = 4'd6;
  logic [15:0]            cfg_init_diag = 16'd64;
  logic                   cfg_enable = 1'b0;
  logic                   stat_idle;
  logic [1:0]             stat_drop;
  logic                   scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  npe_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .vec_valid    (vec_valid),
    .vec_pattern  (vec_pattern),
    .vec_noise    (vec_noise),
    .tap_valid    (tap_valid),
    .tap_pattern  (tap_pattern),
    .tap_coef     (tap_coef),
    .ctx_save     (ctx_save),
    .ctx_load     (ctx_load),
    .ctx_pattern  (ctx_pattern),
    .ctx_rdata    (ctx_rdata),
    .ctx_wdata    (ctx_wdata),
    .cfg_forget_k (cfg_forget_k),
    .cfg_init_diag(cfg_init_diag),
    .cfg_enable   (cfg_enable),
    .stat_idle    (stat_idle),
    .stat_drop    (stat_drop),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings and case files
  string             test_name = "";
  real               clk_period = 1.0;
  logic [STIM_W-1:0] stim [MAX_CYCLES];
  logic [EXPECT_W-1:0] expect_words [MAX_CYCLES];
  logic [FACTOR_W-1:0] load_words [MAX_WORDS];
  logic [FACTOR_W-1:0] save_words [MAX_WORDS];
  logic [31:0]       counts [7];
  int                cycles = 0;

  // errors
  int    error_count = 0;
  int    max_errors = 10;
  string first_error = "";
  bit    finished = 0;

  function automatic void note(string message);
    if (!finished)
      $display("%t %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= max_errors)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  task automatic end_run();
    if (!finished) begin
      finished = 1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $finish;
    end
  endtask

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // Unused words keep all ones, which no case word can be: k is at most 10 in a
  // stim word and stat_drop at most 2 in an expect word.
  task automatic load_case();
    string base;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      return;
    end
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("max_errors=%d", max_errors));
    base = {"tests/cases/tile/", test_name};

    foreach (counts[i])
      counts[i] = '1;
    foreach (stim[i])
      stim[i] = '1;
    foreach (expect_words[i])
      expect_words[i] = '1;
    foreach (load_words[i])
      load_words[i] = '1;
    foreach (save_words[i])
      save_words[i] = '1;

    if (!file_exists({base, ".count"})) begin
      fail({base, ".count is missing"});
      return;
    end
    $readmemh({base, ".count"}, counts);
    cycles = int'(counts[0]);
    if (counts[6] == '1 || cycles < 2 || cycles >= MAX_CYCLES || counts[1] > MAX_WORDS
        || counts[2] > MAX_WORDS) begin
      fail({base, ".count is short or out of range"});
      return;
    end

    if (!file_exists({base, ".stim"}) || !file_exists({base, ".expect"})) begin
      fail({base, ".stim or .expect is missing"});
      return;
    end
    $readmemh({base, ".stim"}, stim);
    $readmemh({base, ".expect"}, expect_words);
    if (stim[cycles - 1] == '1 || stim[cycles] != '1 || expect_words[cycles - 1] == '1
        || expect_words[cycles] != '1) begin
      fail({base, ".stim or .expect does not hold the stated number of cycles"});
      return;
    end

    if (counts[1] != 0)
      $readmemh({base, ".load"}, load_words);
    if (counts[2] != 0)
      $readmemh({base, ".save"}, save_words);
    if ((counts[1] != 0 && load_words[counts[1] - 1] == '1)
        || (counts[2] != 0 && save_words[counts[2] - 1] == '1)) begin
      fail({base, ".load or .save is short"});
      return;
    end

    note($sformatf("test %s: %0d cycles, %0d updates, %0d loads, %0d saves, clk %0.3f ns",
                   test_name, cycles, counts[3], counts[1], counts[2], clk_period));
  endtask

  // clock

  bit clock_on = 0;

  initial begin
    wait (clock_on);
    forever
      #(clk_period / 2.0) clk = ~clk;
  end

  // inputs

  int load_index = 0;

  task automatic drive(input int cycle);
    logic [STIM_W-1:0] word = stim[cycle];

    rst_n = word[RST_BIT];
    vec_valid = word[VALID_BIT +: 2];
    vec_pattern = word[PATTERN_BIT +: 4];
    vec_noise = word[NOISE_BIT +: NOISE_BITS];
    ctx_save = word[SAVE_BIT];
    ctx_load = word[LOAD_BIT];
    ctx_pattern = word[CTX_PATTERN_BIT +: 2];
    cfg_forget_k = word[K_BIT +: 4];
    cfg_init_diag = word[DELTA_BIT +: 16];
    cfg_enable = word[ENABLE_BIT];

    // Outside a load the data is the complement of the next word, so a load
    // taken a cycle early or late brings in the wrong factor.
    if (ctx_load) begin
      ctx_rdata = load_words[load_index];
      load_index++;
    end else begin
      ctx_rdata = ~load_words[load_index];
    end
  endtask

  // outputs

  int     save_index = 0;
  int     taps_seen = 0;
  int     taps_expected = 0;
  int     window_taps = 0;
  longint drops_seen = 0;
  int     judged_cycles = 0;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;

  task automatic check(input int cycle);
    logic [EXPECT_W-1:0] word = expect_words[cycle];
    logic [1:0]          pattern = word[TAP_PATTERN_BIT +: 2];
    logic [TAP_BITS-1:0] coef = word[TAP_COEF_BIT +: TAP_BITS];
    logic [1:0]          drop = word[DROP_BIT +: 2];

    if (cycle == int'(counts[5]))
      window_start_ns = $realtime - clk_period / 2.0;
    if (cycle == int'(counts[6]))
      window_end_ns = $realtime - clk_period / 2.0;

    // nothing is judged before the first reset has acted
    if (!word[JUDGE_BIT])
      return;
    judged_cycles++;

    // taps
    if (tap_valid !== word[TAP_VALID_BIT]) begin
      fail($sformatf("cycle %0d: tap_valid %b, expected %b", cycle, tap_valid, word[TAP_VALID_BIT]));
    end else if (tap_valid) begin
      if (tap_pattern !== pattern || tap_coef !== coef)
        fail($sformatf("cycle %0d: tap pattern %0d coef %h, expected pattern %0d coef %h", cycle,
                       tap_pattern, tap_coef, pattern, coef));
    end
    if (word[TAP_VALID_BIT]) begin
      taps_expected++;
      if (cycle >= int'(counts[5]) && cycle < int'(counts[6]))
        window_taps++;
    end
    if (tap_valid === 1'b1)
      taps_seen++;

    // status
    if (stat_idle !== word[IDLE_BIT])
      fail($sformatf("cycle %0d: stat_idle %b, expected %b", cycle, stat_idle, word[IDLE_BIT]));
    if (stat_drop !== drop)
      fail($sformatf("cycle %0d: stat_drop %0d, expected %0d", cycle, stat_drop, drop));
    if (!$isunknown(stat_drop))
      drops_seen += longint'(stat_drop);

    // context read-out, two cycles after its ctx_save
    if (word[SAVE_CHECK_BIT]) begin
      if (save_index >= int'(counts[2]))
        fail($sformatf("cycle %0d: more saves than the case holds", cycle));
      else if (ctx_wdata !== save_words[save_index])
        fail($sformatf("cycle %0d: ctx_wdata %h, expected %h (save %0d)", cycle, ctx_wdata,
                       save_words[save_index], save_index));
      save_index++;
    end
  endtask

  task automatic finish_run();
    real rate;

    if (save_index != int'(counts[2]))
      fail($sformatf("%0d of %0d saves checked", save_index, counts[2]));
    if (load_index != int'(counts[1]))
      fail($sformatf("%0d of %0d loads driven", load_index, counts[1]));
    if (drops_seen != longint'(counts[4]))
      fail($sformatf("%0d drops seen on stat_drop, expected %0d", drops_seen, counts[4]));
    note($sformatf("%0d cycles judged, %0d taps seen of %0d expected, %0d drops, %0d saves",
                   judged_cycles, taps_seen, taps_expected, drops_seen, save_index));

    // steady window of the workload, whole periods of the 16-cycle pattern sequence
    if (counts[6] > counts[5]) begin
      rate = real'(window_taps) / real'(counts[6] - counts[5]);
      note($sformatf("window: cycles %0d to %0d, %0d taps", counts[5], counts[6], window_taps));
      $display("FIGURE updates_per_cycle %0.4f", rate);
      $display("FIGURE dropped_vectors %0d", drops_seen);
      $display("FIGURE window_start_ns %0.1f", window_start_ns);
      $display("FIGURE window_end_ns %0.1f", window_end_ns);
    end
    $display("FIGURE cycles %0d", cycles);
    end_run();
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 12);
    load_case();
    if (error_count != 0)
      end_run();

    // watchdog
    fork
      begin
        #((cycles + 1000) * clk_period);
        fail($sformatf("watchdog: run not over after %0d cycles", cycles + 1000));
        end_run();
      end
    join_none

    // Cycle c starts at a rising edge, and its inputs are driven and its
    // outputs read at the falling edge inside it.
    drive(0);
    clock_on = 1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      drive(cycle);
      if (error_count >= max_errors)
        break;
    end
    finish_run();
  end

endmodule
