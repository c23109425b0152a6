// Both resets at their minimum length from an unknown start: no control output may stay unknown
module reset_x_tb;

  import npe_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam real RING_PERIOD = 20.0;
  localparam int RESET_RING_CYCLES = 3;
  localparam int WATCH_CLK_CYCLES = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic det_head_busy;
  logic [1:0] det_tap_valid;
  logic [9:0] det_tap_pattern;
  logic [2*ORDER*TAP_W-1:0] det_tap_coef;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [SCAN_CHAINS-1:0] scan_out;

  // idle inputs, every state register unknown
  npe_top dut (
    .clk(clk), .rst_n(rst_n),
    .det_smp_valid(1'b0), .det_smp_first(1'b0), .det_smp_stream(3'b0), .det_smp_data('0),
    .det_dec_valid(1'b0), .det_dec_first(1'b0), .det_dec_stream(3'b0), .det_dec_bits(2'b0),
    .det_head_valid(1'b0), .det_head_id(4'b0),
    .det_head_busy(det_head_busy), .det_tap_valid(det_tap_valid), .det_tap_pattern(det_tap_pattern),
    .det_tap_coef(det_tap_coef),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_data(8'b0), .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data), .ring_out_frame(ring_out_frame),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // clocks
  // The ring clock starts 3.3 ns late, so its edges never meet those of the main clock.
  always #(CLK_PERIOD / 2) clk = !clk;
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // control outputs, the tiles' own among them
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(det_head_busy)) found = {found, " det_head_busy"};
    if ($isunknown(det_tap_valid)) found = {found, " det_tap_valid"};
    if ($isunknown(ring_out_frame)) found = {found, " ring_out_frame"};
    if ($isunknown(dut.stat_idle)) found = {found, $sformatf(" stat_idle=%b", dut.stat_idle)};
    if ($isunknown(dut.tile_tap_valid)) found = {found, $sformatf(" tap_valid=%b", dut.tile_tap_valid)};
    return found;
  endfunction

  // With +tap_idle_zero, every field of a tap lane whose valid is not 1 must also be a known 0 from
  // cycle q + 3 of the main reset on, the reset included. rst_n is low from the start, so cycle q
  // ends at the first rising edge, and each check falls in the middle of its cycle.
  bit tap_idle_zero = 1'b0;
  bit watching = 1'b1;
  int idle_checked = 0;
  int idle_bad = 0;
  string idle_first = "";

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

  initial begin
    tap_idle_zero = $test$plusargs("tap_idle_zero");
    if (tap_idle_zero) begin
      repeat (3) @(posedge clk);
      while (watching) begin
        @(negedge clk);
        idle_checked++;
        if (idle_fields() != "") begin
          idle_bad++;
          if (idle_first == "") idle_first = $sformatf("at %0t ps:%s", $time, idle_fields());
        end
      end
    end
  end

  // Both resets last exactly three ring clock periods (60 main clock cycles) and end together,
  // between edges of both clocks.
  int ring_edges = 0;
  int checked = 0;
  int unknown = 0;
  string first = "";
  always @(posedge ring_clk) if (!ring_rst_n) ring_edges++;

  initial begin
    // An output known this early would mean that the start was not unknown.
    #(CLK_PERIOD / 4);
    if (unknown_outputs() == "") $fatal(1, "no control output is unknown before the first clock edge");
    $display("unknown before the first edge:%s", unknown_outputs());

    #(RESET_RING_CYCLES * RING_PERIOD - CLK_PERIOD / 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("resets released at %0t ps after %0d ring clock edges", $time, ring_edges);
    if (ring_edges != RESET_RING_CYCLES) $fatal(1, "the resets saw %0d ring clock edges", ring_edges);

    repeat (WATCH_CLK_CYCLES) begin
      @(negedge clk);
      checked++;
      if (unknown_outputs() != "") begin
        unknown++;
        if (first == "") first = $sformatf("at %0t ps:%s", $time, unknown_outputs());
      end
    end

    watching = 1'b0;
    if (tap_idle_zero) begin
      if (idle_checked == 0) $fatal(1, "the idle value of the tap lanes was never checked");
      if (idle_bad) $error("tap fields not 0 with their valid not 1 in %0d of %0d cycles from q + 3, first %s",
                           idle_bad, idle_checked, idle_first);
      else $display("tap lanes idle at 0 in all %0d cycles from q + 3", idle_checked);
    end
    if (unknown || idle_bad) begin
      if (unknown)
        $error("control output unknown in %0d of %0d cycles after the resets, first %s", unknown, checked, first);
      $display("RESET X FAIL: %0d of %0d cycles with an unknown control output, %0d with an idle tap field not 0",
               unknown, checked, idle_bad);
    end else begin
      $display("RESET X PASS: %0d cycles after the resets, every control output known%s", checked,
               tap_idle_zero ? ", idle tap fields 0 from q + 3" : "");
    end
    $finish;
  end

endmodule
