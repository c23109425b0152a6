// The tap bus alone, with random updates and random resets: release 1.3's idle value
// (the specification's ECO 1). From the first clock edge in reset on, every field of a lane
// whose valid is not 1 must be a known 0, the cycles of each reset included. The run counts the
// resets whose first edge finds an update arriving at a lane's last station, the case in which a
// last station without its own clear would show that update's fields with the valid at 0; it
// fails if too few of them occurred. A scoreboard also follows every update: each must leave on
// its tile's lane once, in order, with its fields and its column, within ten cycles, unless a
// reset takes it first.
module tapbus_idle_tb;

  import npe_pkg::*;

  localparam int CYCLES = 20000;
  localparam int MIN_HITS = 50;
  localparam int MAX_LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [NTILES-1:0] tap_valid = '0;
  logic [NTILES-1:0][1:0] tap_pattern = '0;
  logic [NTILES-1:0][ORDER*TAP_W-1:0] tap_coef = '0;

  logic [1:0] det_tap_valid;
  logic [9:0] det_tap_pattern;
  logic [2*ORDER*TAP_W-1:0] det_tap_coef;

  npe_tapbus dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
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

  int last_send [NTILES];
  int cycle = 0;
  int checked = 0;
  int bad = 0;
  int resets = 0;
  int hits = 0;
  int updates = 0;
  string first = "";

  // updates sent and not yet seen, one queue for each tile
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

  task automatic check();
    checked++;
    if (idle_fields() != "") begin
      bad++;
      if (first == "") first = $sformatf("at cycle %0d:%s", cycle, idle_fields());
    end
    deliveries();
  endtask

  // Each falling edge checks the outputs of the rising edge before it, then drives the inputs.
  initial begin
    foreach (last_send[t]) last_send[t] = -100;
    // the first reset, from an unknown start, checked from its first edge on
    repeat (4) begin
      @(negedge clk);
      cycle++;
      check();
    end
    rst_n = 1'b1;
    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle++;
      check();
      // A tile sends at most one update in four cycles, as the tiles do.
      for (int t = 0; t < NTILES; t++) begin
        tap_valid[t] = (cycle - last_send[t] >= 4) && ($urandom_range(3) == 0);
        if (tap_valid[t]) begin
          last_send[t] = cycle;
          tap_pattern[t] = 2'($urandom);
          tap_coef[t] = (ORDER*TAP_W)'({$urandom, $urandom});
          expected[t].push_back('{pattern: tap_pattern[t], coef: tap_coef[t], sent: cycle});
          updates++;
        end
      end
      // resets of 1 to 6 cycles at random times, the tiles silent meanwhile; a hit is a reset
      // whose first edge finds an update arriving at a lane's last station
      if ($urandom_range(39) == 0) begin
        rst_n = 1'b0;
        resets++;
        if (dut.g_lane[0].arrive_valid[0] || dut.g_lane[1].arrive_valid[0]) hits++;
        // the reset's first edge takes every update in flight
        foreach (expected[t]) expected[t].delete();
        repeat ($urandom_range(1, 6)) begin
          @(negedge clk);
          cycle++;
          check();
          tap_valid = '0;
        end
        rst_n = 1'b1;
      end
    end
    if (updates == 0 || resets == 0) $fatal(1, "no update or no reset was driven");
    if (hits < MIN_HITS)
      $fatal(1, "only %0d of %0d resets began with an update arriving at a last station (at least %0d)",
             hits, resets, MIN_HITS);
    $display("%0d cycles, %0d updates, %0d resets, %0d of them with an update arriving at a last station",
             cycle, updates, resets, hits);
    if (bad) begin
      $error("tap fields not 0 with their valid not 1 in %0d of %0d cycles, first %s", bad, checked, first);
      $display("TAPBUS IDLE FAIL: %0d of %0d cycles with an idle field not 0", bad, checked);
    end else begin
      $display("TAPBUS IDLE PASS: %0d cycles checked, every idle field 0", checked);
    end
    if (delivered == 0) $fatal(1, "no update was delivered");
    if (misses) begin
      $error("tap bus delivery: %0d misses, first %s", misses, first_miss);
      $display("TAPBUS DELIVERY FAIL: %0d misses, %0d updates delivered", misses, delivered);
    end else begin
      $display("TAPBUS DELIVERY PASS: %0d updates delivered once, in order, within %0d cycles", delivered,
               MAX_LATENCY);
    end
    $display("TAPBUS %s", (bad || misses) ? "FAIL" : "PASS");
    $finish;
  end

endmodule
