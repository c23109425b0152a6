// Wroxham-NPE top-level testbench
module npe_tb;

  import npe_pkg::*;

  localparam int TAP_BITS = ORDER * TAP_W;
  localparam int MAX_STIM = 1 << 18;
  localparam int MAX_TAPS = 1 << 19;
  localparam int MAX_RING = 1 << 12;
  localparam int MAX_TAIL = 1 << 14;
  localparam int RING_STEPS = 8;
  localparam int EDGE_BIT = 29;

  // register map
  localparam logic [6:0] CONTROL = 7'h00;
  localparam logic [6:0] FORGET_K = 7'h01;
  localparam logic [6:0] INIT_DIAG = 7'h02;
  localparam logic [6:0] TARGET0 = 7'h03;
  localparam logic [6:0] TARGET2 = 7'h05;
  localparam logic [6:0] STATUS = 7'h08;
  localparam logic [6:0] VEC_DROPPED = 7'h09;
  localparam logic [6:0] DEC_DROPPED = 7'h0A;
  localparam logic [6:0] SMP_DROPPED = 7'h0B;
  localparam logic [6:0] UPDATES_LO = 7'h0C;
  localparam logic [6:0] UPDATES_HI = 7'h0D;
  localparam logic [6:0] ID = 7'h0F;
  localparam logic [15:0] ID_VALUE = 16'h4E00 | 16'(ORDER);

  // block ports
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      det_smp_valid = 1'b0;
  logic                      det_smp_first = 1'b0;
  logic [2:0]                det_smp_stream = '0;
  logic [19:0]               det_smp_data = '0;
  logic                      det_dec_valid = 1'b0;
  logic                      det_dec_first = 1'b0;
  logic [2:0]                det_dec_stream = '0;
  logic [1:0]                det_dec_bits = '0;
  logic                      det_head_valid = 1'b0;
  logic [3:0]                det_head_id = '0;
  logic                      det_head_busy;
  logic [1:0]                det_tap_valid;
  logic [9:0]                det_tap_pattern;
  logic [2*TAP_BITS-1:0]     det_tap_coef;
  logic                      ring_clk = 1'b0;
  logic                      ring_rst_n = 1'b0;
  logic [7:0]                ring_in_data;
  logic                      ring_in_frame;
  logic [7:0]                ring_out_data;
  logic                      ring_out_frame;
  logic                      scan_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]    scan_in = '0;
  logic [SCAN_CHAINS-1:0]    scan_out;

  npe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_smp_valid  (det_smp_valid),
    .det_smp_first  (det_smp_first),
    .det_smp_stream (det_smp_stream),
    .det_smp_data   (det_smp_data),
    .det_dec_valid  (det_dec_valid),
    .det_dec_first  (det_dec_first),
    .det_dec_stream (det_dec_stream),
    .det_dec_bits   (det_dec_bits),
    .det_head_valid (det_head_valid),
    .det_head_id    (det_head_id),
    .det_head_busy  (det_head_busy),
    .det_tap_valid  (det_tap_valid),
    .det_tap_pattern(det_tap_pattern),
    .det_tap_coef   (det_tap_coef),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  npe_ring_master ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  // run settings
  string case_names [$];
  string test_name;
  int    case_index = 0;
  bit    seed_given = 0;
  int    seed;
  real   clk_period = 1.0;
  real   ring_high = 10.0;
  real   ring_low = 10.0;
  real   ring_offset = 0.0;
  real   ring_period = 20.0;

  // case files
  logic [63:0] stim [MAX_STIM];
  logic [31:0] config_words [6];
  logic [31:0] ring_words [MAX_RING];
  logic [31:0] taps [MAX_TAPS];
  logic [31:0] counts [6];
  int          stim_cycles = 0;
  int          tap_total = 0;
  int          ring_total = 0;

  // expected updates, one list for each pattern
  int tap_next [MAX_TAPS];
  int pattern_head [32];
  int pattern_left [32];
  int matched = 0;
  int edge_expected = 0;

  // errors
  int    error_count = 0;
  int    max_errors = 10;
  string first_error = "";
  bit    stop_request = 0;
  bit    finished = 0;

  // A process can run on after $finish in some simulators, so nothing
  // prints once the verdict is out.
  function automatic void note(string message);
    if (!finished)
      $display("%t %s", $realtime, message);
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    if (test_name != "")
      message = {test_name, ": ", message};
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= max_errors)
      $display("%t ERROR %s", $realtime, message);
    if (error_count >= max_errors)
      stop_request = 1;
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
    forever
      @(posedge clk);
  endtask

  initial begin
    wait (stop_request);
    end_run();
  end

  // settings and case files

  function automatic int name_hash(string text);
    int value = 17;
    for (int i = 0; i < text.len(); i++)
      value = value * 31 + int'(text[i]);
    return value & 32'h7FFF_FFFF;
  endfunction

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  // +test=NAME or +test=NAME,NAME,... for cases run back to back
  task automatic read_settings();
    real   period_arg;
    string list;
    int    start = 0;

    if (!$value$plusargs("test=%s", list)) begin
      fail("no +test=NAME given");
      end_run();
    end
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i == start) begin
          fail($sformatf("empty case name in +test=%s", list));
          end_run();
        end
        case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    if ($value$plusargs("period_ns=%f", period_arg))
      clk_period = period_arg;
    void'($value$plusargs("max_errors=%d", max_errors));
    seed_given = $value$plusargs("seed=%d", seed);
  endtask

  // Each case draws from its own seed, as in a run of its own.
  task automatic case_settings();
    int drift_ps;

    if (!seed_given)
      seed = name_hash(test_name);
    void'($urandom(seed));

    // The ring period is a few ps off 20 ns and starts at a random offset,
    // so the phase to clk drifts through every value during a run.
    drift_ps = 1 + $urandom_range(4);
    ring_high = 10.0 + drift_ps / 1000.0;
    ring_low = 10.0;
    ring_period = ring_high + ring_low;
    ring_offset = 0.5 + $urandom_range(19000) / 1000.0;
    note($sformatf("test %s seed %0d clk %0.3f ns ring %0.3f ns offset %0.3f ns",
                    test_name, seed, clk_period, ring_period, ring_offset));
  endtask

  // Unused words keep all ones, which no case word can be: stim bits 63:40,
  // tap bits 31:30 and ring bits 31:24 are zero, and cfg words are 16 bits.
  // Tap bit 29 marks an update due to leave in cycle q + 2 of a main reset.
  task automatic load_case();
    string base = {"tests/cases/", test_name};
    int    last [32];

    foreach (counts[i])
      counts[i] = '1;
    if (!file_exists({base, ".count"})) begin
      fail({base, ".count is missing"});
      return;
    end
    $readmemh({base, ".count"}, counts);
    stim_cycles = counts[5];
    if (counts[5] == '1 || stim_cycles <= 0 || stim_cycles > MAX_STIM) begin
      fail({base, ".count is short or gives no stim length"});
      return;
    end

    foreach (stim[i])
      stim[i] = '1;
    if (!file_exists({base, ".stim"})) begin
      fail({base, ".stim is missing"});
      return;
    end
    $readmemh({base, ".stim"}, stim);
    if (stim[stim_cycles - 1] == '1 || (stim_cycles < MAX_STIM && stim[stim_cycles] != '1)) begin
      fail({base, ".stim does not hold the stated number of cycles"});
      return;
    end

    foreach (config_words[i])
      config_words[i] = '1;
    if (!file_exists({base, ".cfg"})) begin
      fail({base, ".cfg is missing"});
      return;
    end
    $readmemh({base, ".cfg"}, config_words);
    if (config_words[5] == '1) begin
      fail({base, ".cfg is short"});
      return;
    end

    // A run without mid-run ring writes may come without a ring file.
    foreach (ring_words[i])
      ring_words[i] = '1;
    if (file_exists({base, ".ring"}))
      $readmemh({base, ".ring"}, ring_words);
    while (ring_total < MAX_RING && ring_words[ring_total] != '1)
      ring_total++;

    foreach (taps[i])
      taps[i] = '1;
    if (!file_exists({base, ".taps"})) begin
      fail({base, ".taps is missing"});
      return;
    end
    $readmemh({base, ".taps"}, taps);
    while (tap_total < MAX_TAPS && taps[tap_total] != '1)
      tap_total++;

    // link the expected updates of each pattern in order
    for (int p = 0; p < 32; p++) begin
      pattern_head[p] = -1;
      pattern_left[p] = 0;
      last[p] = -1;
    end
    for (int i = 0; i < tap_total; i++) begin
      int p = int'(taps[i][4:0]);
      tap_next[i] = -1;
      edge_expected += int'(taps[i][EDGE_BIT]);
      if (last[p] < 0)
        pattern_head[p] = i;
      else
        tap_next[last[p]] = i;
      last[p] = i;
      pattern_left[p]++;
    end

    note($sformatf("case %s: %0d stim cycles, %0d expected updates, %0d ring writes",
                   test_name, stim_cycles, tap_total, ring_total));
  endtask

  // clocks

  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // A stretch set while ring_clk is low lengthens the low phase after the next high one.
  real ring_stretch = 0.0;

  initial begin
    real stretch;

    wait (clocks_on);
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      stretch = ring_stretch;
      ring_stretch = 0.0;
      #(ring_high);
      ring_clk = 1'b0;
      #(ring_low + stretch);
    end
  end

  // detector inputs

  task automatic drive_word(input logic [63:0] word);
    det_smp_valid = word[0];
    det_smp_first = word[1];
    det_smp_stream = word[4:2];
    det_smp_data = word[24:5];
    det_dec_valid = word[25];
    det_dec_first = word[26];
    det_dec_stream = word[29:27];
    det_dec_bits = word[31:30];
    det_head_valid = word[32];
    det_head_id = word[36:33];
    rst_n = !word[37];
  endtask

  task automatic drive_idle();
    drive_word(64'h0);
  endtask

  // main-clock checker

  bit     checking_main = 0;
  bit     checking_ring = 0;
  bit     record_window = 0;
  longint clk_count = 0;
  longint release_count = 0;
  longint release_cycle = 0;
  longint window_origin = 0;
  realtime window_start_time = 0;
  int     reset_cycles = 0;
  int     cycles_since_reset = 0;
  bit     reset_busy = 0;
  bit     reset_outputs = 0;
  bit     quiet_taps = 0;
  bit     switch_pending = 0;
  bit     samples_started = 0;
  bit     busy_request = 0;
  bit     head_asked = 0;
  bit     busy_last = 1;
  bit     busy_touched = 1;
  longint busy_rise = 0;
  int     switches_seen = 0;
  int     head_requests = 0;
  int     busy_edges = 0;
  int     edge_updates = 0;
  longint updates_seen = 0;
  longint tile_last_update [8] = '{default: -100};
  longint updates_since_reset = 0;
  bit     free_updates = 0;
  int     free_updates_seen = 0;
  byte    window_updates [MAX_STIM + MAX_TAIL];

  task automatic observe_update(input int lane, input logic [4:0] pattern,
                                input logic [TAP_BITS-1:0] coef);
    int index;
    int since_release = int'(clk_count - release_cycle);

    updates_seen++;
    updates_since_reset++;
    if (record_window) begin
      longint slot = clk_count - window_origin;
      if (slot >= 0 && slot < 64'(MAX_STIM + MAX_TAIL))
        window_updates[int'(slot)]++;
    end

    if (pattern[4] != lane[0])
      fail($sformatf("update for pattern %0d on lane %0d", pattern, lane));
    if (clk_count - tile_last_update[pattern[4:2]] < 4)
      fail($sformatf("tile %0d sends updates %0d cycles apart", pattern[4:2],
                     clk_count - tile_last_update[pattern[4:2]]));
    tile_last_update[pattern[4:2]] = clk_count;

    // tap slot of the tile's column, cycles r + 3 + column + 4m of the last release
    if ((since_release - 3 - int'(pattern[3:2])) % 4 != 0)
      fail($sformatf("update for pattern %0d in cycle r + %0d, outside the slots of column %0d",
                     pattern, since_release, pattern[3:2]));

    if (free_updates) begin
      free_updates_seen++;
      return;
    end

    index = pattern_head[pattern];
    if (index < 0) begin
      fail($sformatf("extra update for pattern %0d (taps %h)", pattern, coef));
      return;
    end
    if (coef !== taps[index][5 +: TAP_BITS])
      fail($sformatf("pattern %0d update %0d: taps %h, expected %h (case word %0d)",
                     pattern, matched, coef, taps[index][5 +: TAP_BITS], index));
    if (taps[index][EDGE_BIT]) begin
      edge_updates++;
      if (rst_n || reset_cycles != 3)
        fail($sformatf("pattern %0d update %0d left in cycle %s, due in q + 2 of a main reset",
                       pattern, matched, rst_n ? $sformatf("r + %0d", cycles_since_reset - 1)
                                               : $sformatf("q + %0d", reset_cycles - 1)));
    end
    pattern_head[pattern] = tap_next[index];
    pattern_left[pattern]--;
    matched++;
  endtask

  always @(posedge clk) begin
    clk_count++;
    if (checking_main) begin

      // no unknown output
      if ($isunknown({det_head_busy, det_tap_valid, det_tap_pattern, det_tap_coef, scan_out}))
        fail($sformatf("unknown output: busy %b tap_valid %b tap_pattern %b tap_coef %h scan_out %h",
                       det_head_busy, det_tap_valid, det_tap_pattern, det_tap_coef, scan_out));

      // Reset state. With q the first cycle of rst_n low and r the first one
      // high again, the logic is in reset from q + 2 to r + 1. The outputs show
      // operation from before the reset up to q + 1, so det_head_busy stays 0
      // there unless a switch is pending or was asked for in the cycle before.
      // det_head_busy is 1 from q + 2 to r + 1, an update due in q + 2 still
      // leaves, det_tap_valid is 0 from q + 3 to r + 1, and det_head_valid is
      // taken from r + 2 on.
      if (!rst_n) begin
        reset_cycles++;
        cycles_since_reset = 0;
        updates_since_reset = 0;
        samples_started = 0;
        busy_touched = 1;
      end else begin
        reset_cycles = 0;
        cycles_since_reset++;
        if (cycles_since_reset == 1)
          release_cycle = clk_count;
      end
      if (!rst_n && reset_cycles <= 2 && !busy_last && !head_asked) begin
        busy_edges += int'(reset_cycles == 2);
        if (det_head_busy !== 1'b0)
          fail($sformatf("det_head_busy %b in cycle q + %0d with no head switch pending",
                         det_head_busy, reset_cycles - 1));
      end
      reset_busy = (!rst_n && reset_cycles >= 3) || (rst_n && cycles_since_reset <= 2);
      reset_outputs = reset_busy && !(!rst_n && reset_cycles == 3);
      if ((reset_busy && det_head_busy !== 1'b1) || (reset_outputs && det_tap_valid !== 2'b00))
        fail($sformatf("det_head_busy %b det_tap_valid %b in cycle %s", det_head_busy,
                       det_tap_valid, rst_n ? $sformatf("r + %0d", cycles_since_reset - 1)
                                            : $sformatf("q + %0d", reset_cycles - 1)));

      // an update due in q + 2 that did not leave
      if (!rst_n && reset_cycles == 4)
        for (int p = 0; p < 32; p++)
          if (pattern_head[p] >= 0 && taps[pattern_head[p]][EDGE_BIT]) begin
            fail($sformatf("pattern %0d: the update due in cycle q + 2 did not leave (case word %0d)",
                           p, pattern_head[p]));
            pattern_head[p] = tap_next[pattern_head[p]];
            pattern_left[p]--;
          end

      // Idle tap lanes read 0 from q + 3 of the first reset on. The start reset is
      // released before checking begins, so its cycle r arms the check.
      if (reset_outputs)
        quiet_taps = 1;
      for (int lane = 0; lane < 2; lane++)
        if (quiet_taps && !det_tap_valid[lane]
            && {det_tap_pattern[5 * lane +: 5], det_tap_coef[lane * TAP_BITS +: TAP_BITS]} !== '0)
          fail($sformatf("tap fields not 0 on lane %0d in cycle %s: pattern %b coef %h", lane,
                         rst_n ? $sformatf("r + %0d", cycles_since_reset - 1)
                               : $sformatf("q + %0d", reset_cycles - 1),
                         det_tap_pattern[5 * lane +: 5], det_tap_coef[lane * TAP_BITS +: TAP_BITS]));

      // tap updates on both lanes
      for (int lane = 0; lane < 2; lane++)
        if (det_tap_valid[lane])
          observe_update(lane, det_tap_pattern[5 * lane +: 5],
                         det_tap_coef[lane * TAP_BITS +: TAP_BITS]);

      // head switch busy
      switch_pending = det_head_busy && !(rst_n && cycles_since_reset <= 2);
      if (busy_request && det_head_busy !== 1'b1)
        fail("det_head_busy did not rise after an accepted head switch");
      if (det_head_busy && !busy_last) begin
        if (!busy_request && rst_n && cycles_since_reset > 3)
          fail("det_head_busy rose without a head switch");
        busy_rise = clk_count;
        busy_touched = !rst_n || cycles_since_reset <= 3;
      end
      if (!det_head_busy && busy_last) begin
        if (!busy_touched) begin
          switches_seen++;
          if (clk_count - busy_rise < 208)
            fail($sformatf("head switch over after %0d cycles", clk_count - busy_rise));
        end
      end
      busy_last = det_head_busy;

      // request in this cycle: a parked pair with det_head_valid while idle
      if (rst_n && det_smp_valid && det_smp_first)
        samples_started = 1;
      busy_request = rst_n && samples_started && det_smp_valid && det_head_valid
                     && !switch_pending;
      head_asked = det_smp_valid && det_head_valid;
      if (busy_request)
        head_requests++;
    end
  end

  // Ring outputs. With q the first ring cycle of ring_rst_n low and r the
  // first one high again, ring_out is 0 from q + 3 to r + 2.
  int ring_reset_cycles = 0;
  int ring_cycles_since_reset = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_cycles++;
      ring_cycles_since_reset = 0;
    end else begin
      ring_reset_cycles = 0;
      ring_cycles_since_reset++;
    end
    if (checking_ring) begin
      if ($isunknown({ring_out_data, ring_out_frame}))
        fail($sformatf("unknown ring output: data %h frame %b", ring_out_data, ring_out_frame));
      if (((!ring_rst_n && ring_reset_cycles >= 4) || (ring_rst_n && ring_cycles_since_reset <= 3))
          && (ring_out_data !== 8'h00 || ring_out_frame !== 1'b0))
        fail($sformatf("ring_out_data %h ring_out_frame %b in ring cycle %s", ring_out_data,
                       ring_out_frame, ring_rst_n ? $sformatf("r + %0d", ring_cycles_since_reset - 1)
                                                  : $sformatf("q + %0d", ring_reset_cycles - 1)));
    end
  end

  // ring access

  logic [15:0] shadow [6];
  bit          ring_owned = 0;
  int          writes_since_ring_reset = 0;
  logic [31:0] ring_queue [$];
  int          first_frames = 0;

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      1: return 16'd6;
      2: return 16'd64;
      default: return 16'd0;
    endcase
  endfunction

  // value read back after writing 'value'; bits above a field read 0
  function automatic logic [15:0] register_view(input int address, input logic [15:0] value);
    case (address)
      0: return value & 16'h0001;
      1: return (value[3:0] < 2) ? 16'd2 : (value[3:0] > 10) ? 16'd10 : {12'h000, value[3:0]};
      2: return value;
      default: return value & 16'h03FF;
    endcase
  endfunction

  // Every ring task starts and ends at a falling edge of ring_clk.
  task automatic ring_acquire();
    @(negedge ring_clk);
    while (ring_owned)
      @(negedge ring_clk);
    ring_owned = 1;
  endtask

  task automatic ring_release();
    ring_owned = 0;
  endtask

  // With spaced_writes set, a write is followed by three idle cycles, so its
  // transfer to the main domain ends before the next write and no two merge.
  bit spaced_writes = 0;

  task automatic ring_write(input logic [6:0] address, input logic [15:0] data);
    logic        echoed;
    logic        on_time;
    logic [31:0] echo;

    ring.transfer(8'h00, 1'b1, address, data, echoed, on_time, echo);
    writes_since_ring_reset++;
    if (!echoed)
      fail($sformatf("ring write to %h: no echo", address));
    else if (!on_time)
      fail($sformatf("ring write to %h: echo not one ring cycle after the frame", address));
    else if (echo !== {8'hFF, 1'b1, address, data[7:0], data[15:8]})
      fail($sformatf("ring write to %h: echo %h", address, echo));
    if (spaced_writes)
      repeat (3)
        @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [15:0] data);
    logic        echoed;
    logic        on_time;
    logic [31:0] echo;

    ring.transfer(8'h00, 1'b0, address, 16'h0000, echoed, on_time, echo);
    data = {echo[7:0], echo[15:8]};
    if (!echoed)
      fail($sformatf("ring read of %h: no echo", address));
    else if (!on_time)
      fail($sformatf("ring read of %h: echo not one ring cycle after the frame", address));
    else if (echo[31:16] !== {8'hFF, 1'b0, address})
      fail($sformatf("ring read of %h: echo header %h", address, echo[31:16]));
  endtask

  task automatic ring_expect(input logic [6:0] address, input logic [15:0] expected,
                             input string what);
    logic [15:0] data;

    ring_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // configuration registers against the shadow, or against reset values
  task automatic check_registers(input bit at_reset, input string what);
    for (int address = 0; address < 6; address++)
      ring_expect(7'(address), at_reset ? reset_value(address)
                                        : register_view(address, shadow[address]), what);
  endtask

  // The main domain takes k, delta and the targets while it is disabled, so
  // CONTROL goes last after a main reset and first when only the ring was reset.
  task automatic write_configuration(input bit control_first);
    if (control_first)
      ring_write(CONTROL, shadow[0]);
    for (int address = 1; address < 6; address++)
      ring_write(7'(address), shadow[address]);
    if (!control_first)
      ring_write(CONTROL, shadow[0]);
  endtask

  task automatic ring_reset_pulse(input int length);
    ring_rst_n = 1'b0;
    repeat (length)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    writes_since_ring_reset = 0;
  endtask

  // Called at the falling edge that ends ring_rst_n. The node is still in
  // reset for two ring cycles, so a write of CONTROL in the first ring cycle
  // is discarded, and its data bytes pass outside a frame.
  task automatic after_ring_reset(input bit full_readback, input bit control_first);
    logic        echoed;
    logic        on_time;
    logic [31:0] echo;

    ring.transfer(8'h00, 1'b1, CONTROL, shadow[0], echoed, on_time, echo);
    first_frames++;
    if (echoed)
      fail($sformatf("frame in the first ring cycle after ring_rst_n taken, echo %h", echo));
    repeat (3)
      @(negedge ring_clk);

    if (full_readback) begin
      check_registers(1, "after ring_rst_n");
    end else begin
      ring_expect(CONTROL, reset_value(0), "after ring_rst_n");
      ring_expect(FORGET_K, reset_value(1), "after ring_rst_n");
      ring_expect(INIT_DIAG, reset_value(2), "after ring_rst_n");
    end

    write_configuration(control_first);
  endtask

  // writes started by stim bit 38, in order
  task automatic ring_writer();
    logic [31:0] word;

    forever begin
      wait (ring_queue.size() != 0);
      ring_acquire();
      while (ring_queue.size() != 0) begin
        word = ring_queue.pop_front();
        ring_write(word[22:16], word[15:0]);
      end
      ring_release();
    end
  endtask

  initial ring_writer();

  task automatic wait_ring_idle();
    @(negedge ring_clk);
    while (ring_owned || ring_queue.size() != 0)
      @(negedge ring_clk);
  endtask

  // start: both resets, the first access after each, configuration

  task automatic start_resets();
    int ring_length;
    int main_ring_cycles;

    // rst_both takes both resets at their minimum length together
    if (test_name == "rst_both") begin
      ring_length = 3;
      main_ring_cycles = 3;
    end else begin
      ring_length = 3 + $urandom_range(3);
      main_ring_cycles = 3 + $urandom_range(3);
    end
    note($sformatf("start resets: ring_rst_n %0d ring cycles, rst_n %0d ring cycles",
                   ring_length, main_ring_cycles));

    fork
      begin
        repeat (ring_length)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
        checking_ring = 1;
        ring_owned = 1;
        after_first_ring_reset();
        ring_release();
      end
      begin
        repeat (main_ring_cycles)
          @(negedge ring_clk);
        @(negedge clk);
        rst_n = 1'b1;
        release_count = clk_count + 1;
        checking_main = 1;

        // first cycle after rst_n: an unmarked pair with a head switch request,
        // which must be ignored
        det_smp_valid = 1'b1;
        det_smp_first = 1'b0;
        det_smp_stream = 3'($urandom_range(7));
        det_smp_data = 20'($urandom);
        det_head_valid = 1'b1;
        det_head_id = 4'($urandom_range(15));
        @(negedge clk);
        drive_idle();
      end
    join
  endtask

  // first frame after the power-on ring reset: a read of ID, discarded
  task automatic after_first_ring_reset();
    logic        echoed;
    logic        on_time;
    logic [31:0] echo;

    ring.transfer(8'h00, 1'b0, ID, 16'h0000, echoed, on_time, echo);
    first_frames++;
    if (echoed)
      fail($sformatf("frame in the first ring cycle after ring_rst_n taken, echo %h", echo));
  endtask

  // frame format, hop count, cut frames, unused addresses and clamping
  task automatic ring_protocol_checks();
    logic        echoed;
    logic        on_time;
    logic [31:0] echo;
    longint      first_cycle;
    int          cuts;
    logic [15:0] k_values [6] = '{16'd0, 16'd1, 16'd2, 16'd10, 16'd11, 16'd15};

    // frames for later instances pass with the hop count decremented
    ring.transfer(8'h01, 1'b1, CONTROL, 16'h0001, echoed, on_time, echo);
    if (!on_time || echo !== {8'h00, 1'b1, CONTROL, 8'h01, 8'h00})
      fail($sformatf("hop 1 write: echo %h", echo));
    ring.transfer(8'h03, 1'b0, ID, 16'h5AA5, echoed, on_time, echo);
    if (!on_time || echo !== {8'h02, 1'b0, ID, 8'hA5, 8'h5A})
      fail($sformatf("hop 3 read: echo %h", echo));
    ring_expect(CONTROL, 16'h0000, "write for a later instance");

    // frames cut short by a new frame marker are discarded
    cuts = ring.cut_count;
    ring.send(8'h00, 1'b1, TARGET0, 16'h0155, 2, first_cycle);
    ring_expect(TARGET0, 16'h0000, "cut frame of two bytes");
    ring.send(8'h00, 1'b1, INIT_DIAG, 16'h1234, 3, first_cycle);
    ring_expect(INIT_DIAG, reset_value(2), "cut frame of three bytes");
    if (ring.cut_count != cuts + 2)
      fail("cut frames not passed on as cut frames");

    // unused addresses read 0, read-only registers ignore writes
    ring_write(7'h06, 16'hBEEF);
    ring_expect(7'h06, 16'h0000, "unused address");
    ring_expect(7'h0E, 16'h0000, "unused address");
    ring_expect(7'h10, 16'h0000, "unused address");
    ring_expect(7'h7F, 16'h0000, "unused address");
    ring_write(ID, 16'h0000);
    ring_expect(ID, ID_VALUE, "write to ID");

    // FORGET_K clamps to 2..10, the other registers keep their width
    foreach (k_values[i]) begin
      ring_write(FORGET_K, k_values[i]);
      ring_expect(FORGET_K, register_view(1, k_values[i]), "FORGET_K clamp");
    end
    ring_write(INIT_DIAG, 16'hA5C3);
    ring_expect(INIT_DIAG, 16'hA5C3, "INIT_DIAG width");
    ring_write(TARGET2, 16'h0201);
    ring_expect(TARGET2, 16'h0201, "TARGET2 width");

    // a read right behind a write, with no gap, sees the new value
    ring.send(8'h00, 1'b1, TARGET0, 16'h0123, 4, first_cycle);
    ring_expect(TARGET0, 16'h0123, "read right behind a write");
  endtask

  // every register that has a reset value, read-only ones included
  task automatic check_reset_values(input string what);
    check_registers(1, what);
    ring_expect(STATUS, 16'h0000, what);
    ring_expect(VEC_DROPPED, 16'h0000, what);
    ring_expect(DEC_DROPPED, 16'h0000, what);
    ring_expect(SMP_DROPPED, 16'h0000, what);
    ring_expect(UPDATES_LO, 16'h0000, what);
    ring_expect(UPDATES_HI, 16'h0000, what);
    ring_expect(ID, ID_VALUE, what);
  endtask

  task automatic configure();
    for (int i = 0; i < 6; i++)
      shadow[i] = config_words[i][15:0];

    spaced_writes = (test_name == "rst_ring");
    ring_acquire();
    check_reset_values("after the start resets");
    if (test_name == "ring") begin
      ring_protocol_checks();
      ring_expect(STATUS, 16'h0000, "STATUS after reset");
      ring_expect(ID, ID_VALUE, "ID");
    end
    write_configuration(0);
    if (test_name == "ring")
      check_registers(0, "configuration");
    ring_release();

    // The stim starts with its own rst_n, after which the ring sends the
    // configuration again, so a short wait is enough here.
    repeat (5)
      @(negedge ring_clk);
  endtask

  // ring resets in mid-traffic (rst_ring) and with rst_n (rst_both)

  int  stim_cycle = -1;
  bit  both_running = 0;
  int  ring_steps_done = 0;
  bit  ring_plan_done = 1;
  int  quiet_run [MAX_STIM + 1];

  // Ring resets stay clear of head switches up to their load point, of main
  // resets and of stim ring writes, so the rewrite of the configuration after
  // each one cannot meet a load of the staged copy.
  task automatic find_quiet_cycles();
    bit blocked [] = new[stim_cycles];
    for (int c = 0; c < stim_cycles; c++) begin
      int from;
      int to;
      if (stim[c][32]) begin
        from = c;
        to = c + 760;
      end else if (stim[c][37]) begin
        from = c - 100;
        to = c + 400;
      end else if (stim[c][38]) begin
        from = c - 20;
        to = c + 300;
      end else begin
        continue;
      end
      for (int b = (from < 0 ? 0 : from); b <= to && b < stim_cycles; b++)
        blocked[b] = 1;
    end
    quiet_run[stim_cycles] = 0;
    for (int c = stim_cycles - 1; c >= 0; c--)
      quiet_run[c] = blocked[c] ? 0 : quiet_run[c + 1] + 1;
  endtask

  // clk cycles that a step takes, with a margin
  function automatic int step_cycles(input int step);
    int ring_cycles = (step < 2) ? 100 : 72;
    return int'(ring_cycles * ring_period / clk_period * 1.15) + 20;
  endfunction

  // Steps 0 and 1 reset the ring after an even and an odd number of writes,
  // steps 2 to 7 in each ring cycle of a configuration transfer.
  task automatic ring_reset_step(input int step);
    longint first_cycle;

    ring_acquire();
    spaced_writes = (step == 0);
    if (step < 2) begin
      if (writes_since_ring_reset % 2 != step)
        ring_write(CONTROL, shadow[0]);
      repeat (4)
        @(negedge ring_clk);
      note($sformatf("ring reset after %0d writes", writes_since_ring_reset));
      ring_reset_pulse(step == 0 ? 3 : 5);
    end else begin
      repeat (6)
        @(negedge ring_clk);
      ring.send(8'h00, 1'b1, CONTROL, shadow[0], 4, first_cycle);
      repeat (step - 2)
        @(negedge ring_clk);
      note($sformatf("ring reset %0d ring cycles after a write", step - 2));
      ring_reset_pulse(3);
    end
    after_ring_reset(step < 2, 1);
    ring_release();
  endtask

  task automatic ring_reset_plan();
    int cycle = 0;

    find_quiet_cycles();
    for (int step = 0; step < RING_STEPS; step++) begin
      int length = step_cycles(step);
      while (cycle < stim_cycles && quiet_run[cycle] < length)
        cycle++;
      if (cycle >= stim_cycles)
        break;
      wait (stim_cycle >= cycle);
      ring_reset_step(step);
      ring_steps_done++;
      cycle = stim_cycle + 1;
    end
    ring_plan_done = 1;
  endtask

  task automatic both_reset_sequence();
    ring_acquire();
    @(negedge ring_clk);
    note("ring reset with rst_n");
    ring_reset_pulse(3);
    checking_ring = 1;
    after_ring_reset(1, 0);
    ring_release();
    both_running = 0;
  endtask

  // After a stim reset, STATUS shows head 0 and no pending switch once a snapshot
  // from after the reset has reached the ring, unless a head switch has been taken since.
  int status_checks = 0;

  task automatic status_after_reset();
    int          requests = head_requests;
    logic [15:0] status;

    repeat (150)
      @(negedge clk);
    ring_acquire();
    ring_read(STATUS, status);
    ring_release();
    if (head_requests != requests)
      return;
    status_checks++;
    if (status !== 16'h0000)
      fail($sformatf("STATUS reads %h after rst_n, expected head 0 and no switch pending", status));
  endtask

  // Timed writes at head-switch load points (head run). Stim bit 39 marks a load point, whose
  // copy is made at the rising edge that samples the word before it. A write with no transfer in
  // flight is staged within three ring cycles of its byte 3, so FORGET_K is written to another
  // value and then back, with byte 3 61.5 ns ahead of that edge, and the switch must take the
  // value written last. One stretched ring low phase places byte 3. Successive switches put it
  // in successive residues of the ring cycle count modulo 3, because a transfer that started at
  // that very edge would still carry the old value.
  localparam int  LOAD_LEAD_CYCLES = 600;
  localparam real LOAD_LEAD_NS = 61.5;

  int load_points = 0;
  int load_writes = 0;

  task automatic load_point_write(input int load_cycle);
    realtime     copy_edge = window_start_time + (load_cycle - 1) * clk_period;
    realtime     target = copy_edge - LOAD_LEAD_NS;
    realtime     start;
    realtime     byte3_time;
    logic [15:0] kept = shadow[1];
    logic [15:0] other = (register_view(1, kept) == 16'd10) ? 16'd2 : 16'd10;
    int          residue = load_points % 3;
    int          wait_cycles = 2;
    real         stretch;

    load_points++;
    ring_acquire();
    ring_write(FORGET_K, other);
    repeat (8)
      @(negedge ring_clk);

    // byte 3 of a write that starts j falling edges from here is sampled at rising edge
    // ring_cycle + j + 4, and a stretch set now delays every edge from the second one on
    start = $realtime;
    while ((ring.ring_cycle + wait_cycles + 4) % 3 != residue)
      wait_cycles++;
    stretch = target - (start + ring_low + (wait_cycles + 3) * ring_period);
    while (stretch >= 3.0 * ring_period) begin
      wait_cycles += 3;
      stretch -= 3.0 * ring_period;
    end
    if (stretch < 0.0) begin
      fail($sformatf("load point in stim cycle %0d: too late to place a ring write", load_cycle));
      ring_release();
      return;
    end
    ring_stretch = stretch;
    repeat (wait_cycles)
      @(negedge ring_clk);
    ring_write(FORGET_K, kept);
    ring_release();

    byte3_time = $realtime - ring_period - ring_high;
    if (byte3_time < target - 0.01 || byte3_time > target + 0.01)
      fail($sformatf("load point in stim cycle %0d: byte 3 at %0.3f ns, planned %0.3f ns",
                     load_cycle, byte3_time, target));
    else
      load_writes++;
    note($sformatf("load point in stim cycle %0d: byte 3 in ring cycle %0d, %0.1f ns ahead",
                   load_cycle, ring.ring_cycle - 1, copy_edge - byte3_time));
  endtask

  // Ring resets with a byte in each ring cycle from q to q + 2 (rst_edges run). The bytes of q and
  // q + 1 leave one ring cycle later, a frame marker as a frame marker with its hop count
  // decremented, and ring_out is 0 from q + 3.
  task automatic ring_edge_reset(input logic [7:0] data, input logic frame);
    logic [8:0] seen [3];
    logic [8:0] expected;
    string      kind = frame ? "frame marker" : "byte";

    ring_acquire();
    repeat (4)
      @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.pass_byte(8'h5A, 1'b0, seen[0]);
    ring.pass_byte(data, frame, seen[1]);
    ring.pass_byte(8'h3C, 1'b0, seen[2]);
    ring_rst_n = 1'b1;
    writes_since_ring_reset = 0;

    if (seen[0] !== {1'b0, 8'h5A})
      fail($sformatf("ring reset: byte 5a sampled in ring cycle q left as frame %b data %h in q + 1",
                     seen[0][8], seen[0][7:0]));
    expected = {frame, frame ? data - 8'd1 : data};
    if (seen[1] !== expected)
      fail($sformatf("ring reset: %s %h sampled in ring cycle q + 1 left as frame %b data %h in q + 2, expected frame %b data %h",
                     kind, data, seen[1][8], seen[1][7:0], expected[8], expected[7:0]));
    if (seen[2] !== 9'h000)
      fail($sformatf("ring reset: frame %b data %h in ring cycle q + 3", seen[2][8], seen[2][7:0]));
    note($sformatf("ring reset with %s %h in ring cycle q + 1", kind, data));
    after_ring_reset(1, 1);
    ring_release();
  endtask

  // Scan shift after normal operation (scan_shift run): both clocks at 100 MHz, scan_mode and
  // scan_en at 1, and random data on scan_in and the detector inputs. The outputs mean nothing from
  // the first shift cycle until both resets have acted, so the checkers rest until then.
  localparam int  SHIFT_CYCLES = 400;
  localparam real SHIFT_PERIOD = 10.0;

  int shift_cycles_done = 0;

  task automatic scan_shift();
    real clk_saved = clk_period;
    real high_saved = ring_high;
    real low_saved = ring_low;

    ring_acquire();
    @(negedge clk);
    note($sformatf("scan shift for %0d cycles", SHIFT_CYCLES));
    checking_main = 0;
    checking_ring = 0;
    clk_period = SHIFT_PERIOD;
    ring_high = SHIFT_PERIOD / 2.0;
    ring_low = SHIFT_PERIOD / 2.0;
    ring_period = SHIFT_PERIOD;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk);
      scan_in = SCAN_CHAINS'({$urandom, $urandom});
      drive_word({$urandom, $urandom} & ~(64'd1 << 37));
      shift_cycles_done++;
    end

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    drive_idle();
    clk_period = clk_saved;
    ring_high = high_saved;
    ring_low = low_saved;
    ring_period = high_saved + low_saved;
    ring_release();
  endtask

  // The main checker takes up again in cycle q + 3 of the reset after the shift.
  task automatic resume_after_shift();
    repeat (3)
      @(negedge clk);
    reset_cycles = 3;
    busy_last = 1;
    busy_request = 0;
    head_asked = 0;
    checking_main = 1;
  endtask

  // stimulus

  int resets_in_stim = 0;
  int resets_with_traffic = 0;
  int ring_writes_started = 0;

  // Hold a stim reset until it is at least three ring cycles and four clk
  // cycles long. Extra reset cycles change nothing that the model follows.
  task automatic hold_reset(input realtime reset_start, input longint reset_count);
    while (both_running
           || $realtime + clk_period - reset_start < 3.0 * ring_period
           || clk_count + 1 - reset_count < 4)
      @(negedge clk);
  endtask

  task automatic run_stim();
    realtime reset_start = 0;
    longint  reset_count = 0;
    bit      in_reset = 0;

    if (test_name == "rst_ring") begin
      ring_plan_done = 0;
      fork
        ring_reset_plan();
      join_none
    end

    for (int cycle = 0; cycle < stim_cycles; cycle++) begin
      logic [63:0] word = stim[cycle];

      if (test_name == "scan_shift" && word[37] && !in_reset && resets_in_stim != 0)
        scan_shift();
      @(negedge clk);
      drive_word(word);
      stim_cycle = cycle;
      if (test_name == "head" && cycle + LOAD_LEAD_CYCLES < stim_cycles
          && stim[cycle + LOAD_LEAD_CYCLES][39])
        fork
          load_point_write(cycle + LOAD_LEAD_CYCLES);
        join_none
      if (cycle == 0) begin
        window_origin = clk_count + 1;
        window_start_time = $realtime + clk_period / 2.0;
        record_window = 1;
      end

      if (word[38]) begin
        if (ring_writes_started >= ring_total) begin
          fail("stim starts more ring writes than the ring file holds");
        end else begin
          logic [31:0] ring_word;
          ring_word = ring_words[ring_writes_started];
          if (ring_word[31:23] != 9'b0000_0000_1)
            fail($sformatf("ring file word %0d is %h", ring_writes_started, ring_word));
          else if (int'(ring_word[22:16]) < 6)
            shadow[int'(ring_word[22:16])] = ring_word[15:0];
          ring_queue.push_back(ring_word);
          ring_writes_started++;
        end
      end

      if (word[37]) begin
        if (!in_reset) begin
          in_reset = 1;
          reset_start = $realtime;
          reset_count = clk_count + 1;
          resets_in_stim++;
          if (test_name == "rst_both" || (test_name == "scan_shift" && shift_cycles_done != 0)) begin
            both_running = 1;
            fork
              both_reset_sequence();
            join_none
          end
          if (!checking_main)
            fork
              resume_after_shift();
            join_none
        end
        if (cycle + 1 == stim_cycles || !stim[cycle + 1][37])
          hold_reset(reset_start, reset_count);
      end else if (in_reset) begin
        in_reset = 0;
        if (word[0] || word[25])
          resets_with_traffic++;
        fork
          status_after_reset();
        join_none
      end
    end
  endtask

  // end of run: drain, counters, figures

  function automatic logic [15:0] saturate16(input logic [31:0] value);
    return (value > 32'h0000_FFFF) ? 16'hFFFF : value[15:0];
  endfunction

  logic [15:0] vec_dropped_read;

  task automatic read_counters();
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] status;

    ring_read(UPDATES_LO, low);
    ring_read(UPDATES_HI, high);
    if ({high, low} !== counts[0])
      fail($sformatf("UPDATES reads %0d, expected %0d", {high, low}, counts[0]));
    ring_read(VEC_DROPPED, vec_dropped_read);
    if (vec_dropped_read !== saturate16(counts[1]))
      fail($sformatf("VEC_DROPPED reads %0d, expected %0d", vec_dropped_read, counts[1]));
    ring_expect(DEC_DROPPED, saturate16(counts[2]), "DEC_DROPPED");
    ring_expect(SMP_DROPPED, saturate16(counts[3]), "SMP_DROPPED");
    ring_read(STATUS, status);
    if (status !== {8'h00, counts[4][3:0], 3'b000, det_head_busy})
      fail($sformatf("STATUS reads %h, expected head %0d and busy %b", status, counts[4],
                     det_head_busy));
  endtask

  task automatic workload_figures();
    longint first = -1;
    longint last = -1;
    longint start;
    longint stop;
    longint length;
    longint total = 0;
    real    rate;

    for (int i = 0; i < MAX_STIM + MAX_TAIL; i++)
      if (window_updates[i] != 0) begin
        if (first < 0)
          first = 64'(i);
        last = 64'(i);
      end

    // Skip the queue's fill at the start and the drain at the end, and keep
    // whole periods of the 16-cycle decided-bit sequence.
    start = first + 128;
    stop = last - 32;
    length = stop - start;
    length -= length % 16;
    if (first < 0 || length < 2000) begin
      fail($sformatf("steady-state window of %0d cycles", length));
      return;
    end
    for (longint i = start; i < start + length; i++)
      total += longint'(window_updates[int'(i)]);
    rate = real'(total) / real'(length);
    note($sformatf("workload window: cycles %0d to %0d, %0d updates", start, start + length,
                   total));
    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE dropped_vectors %0d", vec_dropped_read);
    $display("FIGURE window_start_ns %0.1f", window_start_time + start * clk_period);
    $display("FIGURE window_end_ns %0.1f", window_start_time + (start + length) * clk_period);
  endtask

  // Enable timing after the case. A CONTROL write with no transfer in flight reaches the
  // staged configuration within 60 ns of its byte 3 and the active enable one cycle later,
  // so a decision in the cycle after that forms vectors exactly when the new enable is 1.
  // Each pair of writes starts one ring cycle later than the last, to vary the phase.
  localparam int ENABLE_STEPS = 8;
  localparam real STAGED_NS = 60.0;

  task automatic drive_pair(input bit first);
    @(negedge clk);
    det_smp_valid = 1'b1;
    det_smp_first = first;
    det_smp_stream = 3'd7;
    det_smp_data = 20'($urandom);
    @(negedge clk);
    drive_idle();
  endtask

  task automatic drive_decision(input bit first);
    @(negedge clk);
    det_dec_valid = 1'b1;
    det_dec_first = first;
    det_dec_stream = 3'd7;
    det_dec_bits = 2'($urandom);
    @(negedge clk);
    drive_idle();
  endtask

  task automatic enable_timing_checks();
    realtime byte3_time;
    realtime first_edge;
    int      updates_before;
    bit      enable;

    // Updates from here on are counted, not matched.
    free_updates = 1;
    ring_acquire();
    ring_write(CONTROL, 16'h0000);
    ring_release();
    repeat (10)
      @(negedge ring_clk);

    // a new stream whose samples 0 to 3 are decided while disabled
    drive_pair(1);
    drive_pair(0);
    drive_decision(1);
    drive_decision(0);

    for (int step = 0; step < ENABLE_STEPS; step++) begin
      enable = (step % 2 == 0);
      ring_acquire();
      repeat (step / 2)
        @(negedge ring_clk);
      ring_write(CONTROL, 16'(enable));
      ring_release();

      // ring_write ends one ring period and a high phase after the edge that took byte 3
      byte3_time = $realtime - ring_period - ring_high;
      first_edge = byte3_time + STAGED_NS + 2.0 * clk_period;

      // one pair, decided at the first clk edge at or after first_edge
      while ($realtime + 3.5 * clk_period < first_edge)
        @(negedge clk);
      updates_before = free_updates_seen;
      drive_pair(0);
      drive_decision(0);
      repeat (100)
        @(negedge clk);
      if (free_updates_seen - updates_before != (enable ? 2 : 0))
        fail($sformatf("CONTROL write of %0d: a decision %0.1f ns after byte 3 gave %0d updates",
                       enable, first_edge - byte3_time, free_updates_seen - updates_before));
    end
    free_updates = 0;
  endtask

  task automatic finish_run();
    int drain;

    // drain: every expected update out and no switch pending
    @(negedge clk);
    drive_idle();
    drain = 0;
    while (drain < 6000 && (matched < tap_total || det_head_busy !== 1'b0)) begin
      @(negedge clk);
      drain++;
    end

    // status crossing settles, then counters and registers over the ring
    wait_ring_idle();
    wait (ring_plan_done);
    repeat (10)
      @(negedge ring_clk);
    ring_acquire();
    read_counters();
    if (ring_total != 0 || resets_in_stim > 1 || ring_steps_done != 0 || test_name == "ring")
      check_registers(0, "end of run");
    ring_release();

    // every expected update seen
    if (updates_since_reset != longint'(counts[0]))
      fail($sformatf("%0d updates since the last rst_n, expected %0d", updates_since_reset,
                     counts[0]));
    for (int p = 0; p < 32; p++)
      if (pattern_left[p] != 0)
        fail($sformatf("pattern %0d: %0d expected updates missing", p, pattern_left[p]));

    // run-specific coverage of the resets
    if (test_name == "rst_ring" && ring_steps_done != RING_STEPS)
      fail($sformatf("the stim left room for %0d of %0d ring resets",
                     ring_steps_done, RING_STEPS));
    if ((test_name == "rst_main" || test_name == "rst_both") && resets_with_traffic == 0)
      fail("no stim reset is followed by traffic in its first cycle");
    if (test_name == "rst_edges" && (edge_expected < 2 || edge_updates != edge_expected || busy_edges < 2))
      fail($sformatf("%0d of %0d updates due in q + 2 left, %0d resets with det_head_busy checked in q + 1",
                     edge_updates, edge_expected, busy_edges));
    if (test_name == "parking_full" && (switches_seen != 2 || det_head_busy !== 1'b0))
      fail($sformatf("%0d of 2 head switches ended, det_head_busy %b at the end",
                     switches_seen, det_head_busy));
    if (test_name == "scan_shift" && shift_cycles_done != SHIFT_CYCLES)
      fail($sformatf("%0d of %0d shift cycles", shift_cycles_done, SHIFT_CYCLES));
    if (test_name == "head" && (load_points < 3 || load_writes != load_points))
      fail($sformatf("%0d of %0d load points met by a timed ring write", load_writes,
                     load_points));
    if (ring_writes_started != ring_total)
      fail($sformatf("stim started %0d of %0d ring writes", ring_writes_started, ring_total));
    if (status_checks != resets_in_stim)
      fail($sformatf("STATUS checked after %0d of %0d stim resets", status_checks, resets_in_stim));

    note($sformatf("updates %0d, head switches %0d, stim resets %0d, ring resets %0d",
                   updates_seen, switches_seen, resets_in_stim, ring_steps_done));
    note($sformatf("frames in the first ring cycle after ring_rst_n: %0d, all discarded",
                   first_frames));
    if (test_name == "workload")
      workload_figures();
    if (test_name == "ring")
      enable_timing_checks();
    if (test_name == "rst_edges") begin
      ring_edge_reset(8'h87, 1'b0);
      ring_edge_reset(8'h05, 1'b1);
    end
  endtask

  // cases of one run

  // Every variable that a case sets or counts, back to its value at the start of a run.
  task automatic clear_case_state();
    stim_cycles = 0;
    tap_total = 0;
    ring_total = 0;
    matched = 0;
    edge_expected = 0;

    checking_main = 0;
    checking_ring = 0;
    record_window = 0;
    release_count = 0;
    release_cycle = 0;
    window_origin = 0;
    window_start_time = 0;
    reset_cycles = 0;
    cycles_since_reset = 0;
    reset_busy = 0;
    reset_outputs = 0;
    quiet_taps = 0;
    switch_pending = 0;
    samples_started = 0;
    busy_request = 0;
    head_asked = 0;
    busy_last = 1;
    busy_touched = 1;
    busy_rise = 0;
    switches_seen = 0;
    head_requests = 0;
    busy_edges = 0;
    edge_updates = 0;
    updates_seen = 0;
    tile_last_update = '{default: -100};
    updates_since_reset = 0;
    free_updates = 0;
    free_updates_seen = 0;
    foreach (window_updates[i])
      window_updates[i] = 0;

    ring_owned = 0;
    writes_since_ring_reset = 0;
    ring_queue.delete();
    first_frames = 0;
    spaced_writes = 0;
    ring_stretch = 0.0;

    stim_cycle = -1;
    both_running = 0;
    ring_steps_done = 0;
    ring_plan_done = 1;
    status_checks = 0;
    load_points = 0;
    load_writes = 0;
    shift_cycles_done = 0;
    resets_in_stim = 0;
    resets_with_traffic = 0;
    ring_writes_started = 0;
  endtask

  // Both resets again before the next case, once the ring is idle. The checkers rest until
  // start_resets releases them, as at the start of a run.
  task automatic restart_resets();
    wait_ring_idle();
    ring_owned = 1;
    @(negedge clk);
    checking_main = 0;
    checking_ring = 0;
    drive_idle();
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  longint run_cycles = 0;

  task automatic run_case(input int index);
    int limit;
    int errors_before = error_count;

    if (index != 0)
      restart_resets();
    test_name = case_names[index];
    case_index = index;
    clear_case_state();
    case_settings();
    load_case();
    if (error_count != errors_before)
      end_run();

    // A later case starts at its own ring phase, set by one stretched low phase in its reset.
    if (index != 0)
      ring_stretch = ring_offset;
    clocks_on = 1;

    // watchdog of this case
    limit = stim_cycles + 200000;
    fork
      begin
        repeat (limit)
          @(posedge clk);
        if (case_index == index) begin
          fail($sformatf("watchdog: run not over after %0d cycles", limit));
          end_run();
        end
      end
    join_none

    // A random start (rst_both) can leave the design's own arming of its assertions set, so
    // they wait for the start resets.
    if (index == 0)
      $assertoff(0, dut);
    start_resets();
    if (index == 0)
      $asserton(0, dut);
    configure();

    // stim cycle 0 is sampled a multiple of four cycles after the first
    // rising edge that sees rst_n high
    @(negedge clk);
    while ((clk_count + 1 - release_count) % 4 != 0)
      @(negedge clk);

    run_stim();
    finish_run();
    run_cycles += longint'(stim_cycles);
    if (case_names.size() > 1)
      note($sformatf("case %s done with %0d errors", test_name, error_count - errors_before));
  endtask

  // run

  initial begin
    $timeformat(-9, 1, " ns", 12);
    read_settings();
    foreach (case_names[index])
      run_case(index);
    $display("FIGURE cycles %0d", run_cycles);
    end_run();
  end

endmodule
