// Tap bus behind the main reset synchronizer: idle value and delivery under random updates and resets
module tapbus_idle_tb;

  import npe_pkg::*;

  localparam int CYCLES = 20000;
  localparam int MIN_HITS = 50;
  localparam int MAX_LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_n_sync;

  logic [NTILES-1:0] tap_valid = '0;
  logic [NTILES-1:0][1:0] tap_pattern = '0;
  logic [NTILES-1:0][ORDER*TAP_W-1:0] tap_coef = '0;

  logic [1:0] det_tap_valid;
  logic [9:0] det_tap_pattern;
  logic [2*ORDER*TAP_W-1:0] det_tap_coef;

  npe_reset_sync u_reset_sync (
    .clk(clk), .rst_n_in(rst_n), .scan_mode(1'b0), .rst_n_out(rst_n_sync)
  );

  npe_tapbus dut (
    .clk(clk), .rst_n(rst_n_sync), .scan_en(1'b0),
    .tap_valid(tap_valid), .tap_pattern(tap_pattern), .tap_coef(tap_coef),
    .det_tap_valid(det_tap_valid), .det_tap_pattern(det_tap_pattern), .det_tap_coef(det_tap_coef)
  );

  always #0.5 clk = !clk;

  // idle fields of one lane, as text when they break the rule
  function automatic string idle_fields();
    string found = "";
    for (int l = 0; l < 2; l++) begin
      if (det_tap_valid[l] !== 1'b1
          && (det_tap_pattern[5*l+:5] !== '0 || det_tap_coef[l*ORDER*TAP_W+:ORDER*TAP_W] !== '0))
        found = {found, $sformatf(" lane %0d valid %b pattern %b coef %h", l, det_tap_valid[l],
                                  det_tap_pattern[5*l+:5], det_tap_coef[l*ORDER*TAP_W+:ORDER*TAP_W])};
    end
    return found;
  endfunction

  // Cycle k holds the falling edge at k ns, and a reset at the pin runs from cycle q to r - 1. The
  // start reset has q = 0.
  int last_send [NTILES];
  int cycle = 0;
  int q_cycle = 0;
  int r_cycle = 4;
  logic [1:0] arrive_q1 = '0;
  int checked = 0;
  int bad = 0;
  int resets = 0;
  int hits = 0;
  int due = 0;
  int updates = 0;
  string first = "";

  // Updates sent and not yet seen, one queue for each tile. Each must leave on its tile's lane
  // once, in order, with its fields and column, within ten cycles, unless a reset drops it.
  typedef struct {
    logic [1:0] pattern;
    logic [ORDER*TAP_W-1:0] coef;
    int sent;
  } update_t;
  update_t expected [NTILES][$];
  int delivered = 0;
  int misses = 0;
  string first_miss = "";

  function automatic void miss(string what);
    misses++;
    if (first_miss == "") first_miss = $sformatf("at cycle %0d: %s", cycle, what);
  endfunction

  function automatic void deliveries();
    for (int l = 0; l < 2; l++) begin
      if (det_tap_valid[l] === 1'b1) begin
        logic [4:0] field = det_tap_pattern[5*l+:5];
        logic [ORDER*TAP_W-1:0] coef = det_tap_coef[l*ORDER*TAP_W+:ORDER*TAP_W];
        int tile = l * NCOLUMNS + int'(field[3:2]);
        if (field[4] !== 1'(l)) miss($sformatf("lane %0d shows lane bit %b", l, field[4]));
        if (expected[tile].size() == 0) begin
          miss($sformatf("unexpected update on lane %0d from tile %0d", l, tile));
        end else begin
          update_t item = expected[tile].pop_front();
          if (item.pattern !== field[1:0] || item.coef !== coef)
            miss($sformatf("wrong fields from tile %0d: pattern %b coef %h, sent %b %h", tile, field[1:0],
                           coef, item.pattern, item.coef));
          delivered++;
        end
      end
    end
    for (int t = 0; t < NTILES; t++) begin
      if (expected[t].size() != 0 && cycle - expected[t][0].sent > MAX_LATENCY) begin
        miss($sformatf("update lost from tile %0d, sent in cycle %0d", t, expected[t][0].sent));
        void'(expected[t].pop_front());
      end
    end
  endfunction

  // Every idle field is a known 0 from cycle q + 3 of the start reset on, the reset cycles included.
  task automatic check();
    if (cycle >= 3) begin
      checked++;
      if (idle_fields() != "") begin
        bad++;
        if (first == "") first = $sformatf("at cycle %0d:%s", cycle, idle_fields());
      end
    end
    deliveries();
  endtask

  // An update at a last station in q + 1 leaves in q + 2, and the bus drops everything else in
  // flight at the end of q + 2. A hit is an update arriving at a last station in q + 2, which a
  // last station without its own clear would show in q + 3 with the valid at 0. Too few of either
  // fail the run.
  function automatic logic [1:0] last_arrivals();
    return {dut.g_lane[1].arrive_valid[0], dut.g_lane[0].arrive_valid[0]};
  endfunction

  function automatic void reset_edges();
    if (resets == 0) return;
    if (cycle == q_cycle + 1) arrive_q1 = last_arrivals();
    if (cycle == q_cycle + 2) begin
      for (int l = 0; l < 2; l++) begin
        if (arrive_q1[l] === 1'b1) begin
          due++;
          if (det_tap_valid[l] !== 1'b1)
            miss($sformatf("the update at lane %0d's last station in q + 1 did not leave in q + 2", l));
        end
      end
      if (|last_arrivals()) hits++;
      foreach (expected[t]) expected[t].delete();
    end
  endfunction

  // Each falling edge checks the outputs of its cycle, then drives the inputs of that cycle.
  initial begin
    foreach (last_send[t]) last_send[t] = -100;
    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle++;
      check();
      reset_edges();

      // resets of 1 to 6 cycles at the pin, at random times
      if (cycle == r_cycle) rst_n = 1'b1;
      if (rst_n && cycle >= r_cycle + 4 && $urandom_range(39) == 0) begin
        rst_n = 1'b0;
        q_cycle = cycle;
        r_cycle = cycle + $urandom_range(1, 6);
        resets++;
      end

      // A tile sends at most one update in four cycles, as the tiles do, and nothing while the bus
      // is in reset, from q + 2 to r + 1.
      for (int t = 0; t < NTILES; t++) begin
        tap_valid[t] = (cycle > r_cycle + 1 || (resets != 0 && cycle < q_cycle + 2))
                       && (cycle - last_send[t] >= 4) && ($urandom_range(3) == 0);
        if (tap_valid[t]) begin
          last_send[t] = cycle;
          tap_pattern[t] = 2'($urandom);
          tap_coef[t] = (ORDER*TAP_W)'({$urandom, $urandom});
          expected[t].push_back('{pattern: tap_pattern[t], coef: tap_coef[t], sent: cycle});
          updates++;
        end
      end
    end
    if (updates == 0 || resets == 0) $fatal(1, "no update or no reset was driven");
    $display("%0d cycles, %0d updates, %0d resets, %0d of them with an update arriving at a last station in q + 2, %0d lanes with one in q + 1",
             cycle, updates, resets, hits, due);
    if (hits < MIN_HITS || due < MIN_HITS)
      $error("only %0d of %0d resets had an update arriving at a last station in q + 2, and %0d lanes one in q + 1 (at least %0d each)",
             hits, resets, due, MIN_HITS);
    if (bad) begin
      $error("tap fields not 0 with their valid not 1 in %0d of %0d cycles, first %s", bad, checked, first);
      $display("TAPBUS IDLE FAIL: %0d of %0d cycles with an idle field not 0", bad, checked);
    end else begin
      $display("TAPBUS IDLE PASS: %0d cycles checked from q + 3 of the first reset, every idle field 0", checked);
    end
    if (delivered == 0) $fatal(1, "no update was delivered");
    if (misses) begin
      $error("tap bus delivery: %0d misses, first %s", misses, first_miss);
      $display("TAPBUS DELIVERY FAIL: %0d misses, %0d updates delivered", misses, delivered);
    end else begin
      $display("TAPBUS DELIVERY PASS: %0d updates delivered once, in order, within %0d cycles", delivered,
               MAX_LATENCY);
    end
    $display("TAPBUS %s", (bad || misses || hits < MIN_HITS || due < MIN_HITS) ? "FAIL" : "PASS");
    $finish;
  end

endmodule
