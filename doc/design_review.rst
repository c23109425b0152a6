=========================
Wroxham-NPE design review
=========================

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it and recomputing its budgets. Findings
R1 to R7 concern limits, errors and mode changes, B1 to B3 the budgets, and O1
to O3 ordinary operation. Cases C1 to C6 come from a second review of the plan,
and D1 and D2 are the classes of violation that the first full pass left. D3
and D4 come from a review of the clock plan of release 1.2, by a reviewer who
had no part in it, against the requirements and the plan alone. E1 to E3 come
from a review of the plan of ECO 1 (a quiet tap bus, release 1.3), by a
reviewer with no part in it, against the requirements, the interface's tap
outputs and main reset, and the ECO plan.
Every fix below is part of the *Wroxham-NPE specification* and the
*Wroxham-NPE interface specification*.

The bench runs named below are those of the top-level testbench, except in D2,
which names the tile's own testbench. The layout
runs for B1, B2, C4, C5 and C6 are runs 09 and 10 of the runs table (the frozen
RTL, the four-buffer trunk), whose record gives the report lines.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` in mid-traffic at a lag of 480 cycles empties the feeder while the detector still owes about 500 decisions. Paired by order alone, every later decision lands on the wrong sample.
     - Serious
     - Every stream starts with a marked pair and a marked decision. After the reset, decisions are dropped and counted until a marked decision finds its pair.
     - rst_main (``rst_n`` alone at lag 480, the first vector after the marker and the drop counts against the model), streams
   * - R2
     - A vector formed just before the head switch is still on the dispatcher when every registered ``stat_idle`` is 1. It misses the save and then updates the new head.
     - Serious
     - The save and load wait a fixed 192 cycles after the switch starts, which covers the worst drain. An assertion checks every ``stat_idle`` at that point.
     - head (vectors to every tile column in the cycle before the switch, SRAM contents and later taps against the model)
   * - R3
     - The 256x64 macro has no write mask. After an odd-length burst and a long gap the last pair is still in the packing register when its decision comes, and the read returns an old word.
     - Serious
     - Reads forward from the packing register and the pending writes. The lag is stated as 1 to 480 cycles.
     - lags (odd bursts followed by gaps of more than 480 cycles, lags of 1, 2, 3, 477 and 480)
   * - R4
     - ``ring_rst_n`` alone after an odd number of writes clears the ring toggle. The main side sees a toggle and loads the reset values into the running tiles.
     - Serious
     - A receiver captures nothing during the other side's reset and for two cycles after, and loads its last-seen toggle instead. Senders start no transfer then.
     - rst_ring (after an even and an odd number of writes, and in each ring cycle of a transfer), rst_both
   * - R5
     - With 14-bit ``c`` and ``s`` the first tap of an order-3 AR noise fell from about 0.49 to 0.376 at ``k = 12`` and 0.045 at ``k = 16``, because ``1 - c`` drops below one LSB of ``c``.
     - Serious
     - ``k`` is limited to 2 to 10, and the register clamps it
     - forget (``k = 2``, then ``k = 10`` after a head switch, with noise near full scale), the model's tests (no saturation, taps within 6 LSBs of floating-point QR-RLS)
   * - R6
     - A write of ``k`` that lands during an update gives its rows different settings, which the model cannot place.
     - Minor
     - A vector takes ``k`` at issue for all its rows. Datapath settings become active only at the load point of a head switch or while adaptation is disabled.
     - ring (writes of ``k``, the targets and INIT_DIAG in mid-traffic, applied by the next switch)
   * - R7
     - Configuration registers behind a clock gate that opens only on a write never see their synchronous reset, so issue, ``stat_idle`` and the tap valids stay unknown.
     - Minor
     - The synchronized reset is ORed into the enable of every clock gate
     - Four-state simulation from an unknown start with each reset at its minimum length
   * - B1
     - The SRAM inputs need 50 ps of hold. With the SRAM clock pins balanced to the flops, the driven SRAM inputs need about three hold buffers each at FF, several times the top's 8% hold-buffer budget.
     - Serious
     - The SRAM clock pins sit on early taps, 50 to 70 ps ahead of the mean flop arrival. The SRAM write setup has more than 800 ps to give.
     - Top clock-tree and hold-repair run 10: the SRAM clock pins lead the registers' mean arrival by 94 to 105 ps at SS and 52 to 68 ps at FF. Before repair 1,320 SRAM input pins are timed at FF, worst hold slack +25.4 ps, mean +50.9 ps, none missed; after repair the worst is +25.2 ps, and no hold buffer stands on an SRAM net. The top's hold buffers are 2.47% of its cell area (limit 8%), and it has 15,637 placed cells (taps and fill aside) against the estimate of 15,000
   * - B2
     - A skew split of 50 ps for each level leaves nothing for the 5% derate, which spreads 100 ps to about 145 ps, or for the drift between SS and FF.
     - Minor
     - Replaced by the split of C6
     - Flat-timing skew script on runs 09 and 10: skew 115.2 ps at SS and 104.2 ps at FF against 100 ps, a miss listed in ``signoff/pending``; at SS 77 ps of it is the derate on about 543 ps of latency, more than the 45 ps of the split
   * - B3
     - A pipelined Givens row may need 14 to 16 cycles rather than 12, which would break the 56-cycle limit with three taps. Not shown, an open risk.
     - Open risk
     - The row operation needs 13 to 15 stages, so W = 16, stride 17 and ``ORDER = 2``, 50 cycles against 56
     - First synthesis of the tile (row-operation depth and slack), the update-latency assertion in every bench run, bypass
   * - O1
     - A feeder read and a write meet on one single-port bank in one cycle. At a lag of 6 cycles this happens in every even cycle, and gaps in either valid move the phase, so any lag can collide.
     - Serious
     - The read goes first, and each bank has a one-word pending write that takes the next cycle, which is always free
     - lags (lags of 3, 4, 5 and 6 with random gaps on both valids), the wrapper assertion that a bank never sees two requests in one cycle
   * - O2
     - At a lag of 1 or 2 cycles, or after a five-pair burst and a long gap, a pair is read back before it is in the SRAM, and wrong noise enters four vectors.
     - Serious
     - Forwarding from the packing register and the pending writes (as R3)
     - lags (lags of 1, 2 and 3, odd bursts followed by gaps of more than 480 cycles)
   * - O3
     - With both lanes dropped at one full tile, a one-bit drop strobe counts one. A queue model on random bits showed an undercount of 7.9%.
     - Serious for the count
     - ``stat_drop`` is two bits, the drops of the previous cycle, and the top adds them
     - drops (both lanes into one full tile), random (drop counts against the model)
   * - C1
     - After ``rst_n`` alone at a lag of 400 cycles, the marked decision of the old stream pairs with the first pair parked after the reset, 150 pairs out, or with the first pair of a new stream. Nothing is counted.
     - Serious
     - Both markers carry a 3-bit stream number that is not reused within 480 cycles. After the reset, pairs are ignored until a marked one, and a marked decision pairs only with the marker of its stream.
     - rst_main (a stream whose marked decision arrives after a new stream has started), streams
   * - C2
     - A head switch had no position in the delayed streams. At a lag of 480 cycles, old-head decisions arriving after ``det_head_busy`` fell would train the new head with about 760 vectors.
     - Serious
     - The switch is defined by sample position. The new head's first pair carries the mark, the switch starts when the feeder reaches that pair, and vectors from it on are dropped and counted until the switch ends.
     - head (switch requests at a lag of 480 cycles with up to 480 old-head pairs still parked, a request while busy, SRAM contents and taps against the model)
   * - C3
     - A receiver's own reset replays an old transfer. After an odd number of ring writes, ``rst_n`` alone returns the main side's last-seen toggle to 0 while the ring toggle stays 1, and the held data is captured again.
     - Serious
     - Each receiver also realigns during its own reset and for two cycles after, and the ring side sends its whole configuration again after ``rst_n``
     - rst_ring (after an even and an odd number of writes, ring registers read back), rst_main and rst_both (taps after each reset against the model)
   * - C4
     - The top IR analysis had no load for the tiles, which hold most of the cells. It could pass at 2.0% with only the SRAMs and the top's own cells on the mesh.
     - Serious
     - Each tile loads the top mesh with its workload power at its M5 and M6 pins, and the check fails if that load is missing
     - Top sign-off run 10, IR check with each tile's workload power: drop 1.34% on VDD and 1.27% on VSS against 2.0%, worst at the south-east context SRAM
   * - C5
     - Measured from the ``clk`` pin, a tap output must be valid by 520 ps, while 450 ps of insertion with derate takes about 472 ps. Neither the reference point nor a condition on the detector clock was stated.
     - Serious
     - The ``det_`` delays count from the mean clock arrival at the registers, and the integration notes give the detector clock latency that this implies
     - Top sign-off run 10, slack check with the ``det_`` delays from the mean register arrival: passes at SS, TT and FF in both modes; the worst setup path of the block starts at ``det_dec_stream[0]`` (+85.0 ps at SS), the worst output setup ends at ``det_head_busy`` (+166.9 ps at SS) and the worst output hold is +64.3 ps at FF
   * - C6
     - A split of 40 ps top and 35 ps tile plus 45 ps of derate on 450 ps of insertion gives 120 ps against the 100 ps limit, before any drift.
     - Serious
     - 25 ps top, 20 ps tile, 45 ps derate and 10 ps drift. Insertion comes down if more margin is needed.
     - Flat-timing skew script on runs 09 and 10: skew 115.2 ps at SS and 104.2 ps at FF against 100 ps, a miss listed in ``signoff/pending``; at SS 77 ps of it is the derate on about 543 ps of latency, more than the 45 ps of the split
   * - D1
     - Flat clock skew of 115.2 ps at SS and 104.2 ps at FF against 100 ps (runs 09 and 10). About 0.145 of the late latency is lost to the derate, the tile's own tree spreads by about 19 ps, the near tiles' pads shrink more from SS to FF than the far tiles' wire, and pads placed on estimates miss their targets by up to 25 ps from run to run.
     - Serious
     - SLVT clock buffers and gates at both levels and shallower tile leaves; a 20 ps skew limit on the top's register tree; after routing, a clock balance that swaps the threshold flavour of tile pads and register root cells on flat timing of both levels at SS and FF
     - Runs 11 to 19 and their record, "Closure: flat clock skew, then sign-off again": flat skew 91.7 ps at SS and 88.6 ps at FF (``make flat-timing`` on sign-off's parasitics), insertion 498.2 and 351.4 ps; hold +13.8 ps in the tile and +11.6 ps at the top at FF; hold buffers 4.84% and 4.66% of cell area; SLVT 1.34% and 1.63% of cells
   * - D2
     - 13 of 20 control mutants caught in the tile against a bar of 14 (run 09). The survivors change only loads of data registers that are read in the cycle after their valid load, and the residual diagonal of pattern 2's last row.
     - Minor
     - The tile has a testbench of its own (``npe_tile_tb``), written from the interface specification, which compares every tile output in every cycle where the interface defines it: the taps with ``tap_valid``, the whole context word two cycles after each save (the residual diagonal included), and ``stat_idle`` and ``stat_drop``. The interface now states the tile's issue cycles, its minimum ``rst_n`` and when a vector makes the tile busy. The design is not changed.
     - Run 22 (tile sign-off with its own bench): 14 of 20 control mutants caught (bar 14) and 28 of 30 over all modules, coverage 99.6% of lines and 99.1% of branches. The context-word comparison catches the pattern-2 write enable. Of the six control survivors that remain, five change only ``tap_coef`` in cycles without ``tap_valid`` after a reset, which the interface leaves open, and one (the reset term of the boundary's input delay, stage 5) changed no tile port in a trace over the top's twelve runs
   * - D3
     - The skew budget of release 1.2 does not fit the tree as built. In its first trial (run 23) the skew before any balance is 98.4 ps at SS: the top's registers alone span 479.6 to 508.3 ps late, the register tree spreads 14.9 ps at the tree stage and the pads leave the tile pins 9 ps early to 10 ps late of their targets, each more than the 9 ps that the budget gives the balance between groups. A balance that moves only pads and root cells reaches 92.2 ps. The search could also make an SRAM clock later: one swap delays ``u_ctx_ram5``'s clock by about 10 ps at FF and takes its lead from 55 to about 44 ps, under the 50 ps of hold that the lead covers.
     - Serious
     - The specification says that the 90 ps aim rests on the balance after routing. The balance may swap every clock cell of the top (trunk buffers, pads, register tree buffers, clock gates), with the top's flops grouped by their clock net; it leaves out every swap that makes an SRAM clock later at either corner, and every move that gains less than 0.5 ps.
     - Runs 23 to 27 and their record, "Release 1.2: a clock structure with margin". On run 27 the balance took the skew of its tables at SS from 98.4 to 86.3 ps with eight swaps, none of which makes an SRAM clock later; flat timing on the sign-off command's parasitics gives 86.3 ps at SS and 78.8 ps at FF (85.8 and 73.6 ps in shift) with 507.3 ps of insertion, and hold at FF of +15.1 ps at the top and +12.1 ps flat
   * - D4
     - The balance's figures (88.9 ps at SS and 75.4 ps at FF in the trial) are foretold by its tables, not measured, and the routed hold repair that follows the swaps adds and moves cells. A test that a second pass gains little would pass a layout that came out uniformly worse than foretold.
     - Serious
     - The same tables are taken on the final layout. Its skew must come within 2 ps of the foretold figure at SS and FF, and a second pass may gain at most 2 ps (``make clock-balance-repeat``, a project check that fails on the tables of the unbalanced layout). The release's flat timing on the sign-off command's parasitics measures the result.
     - ``make clock-balance-repeat`` on run 27: 86.3 ps at SS against 86.3 ps foretold and 78.8 ps at FF against 78.7 ps, and a second pass finds no swap; on the tables of the unbalanced layout the same check fails with 98.4 ps against 86.3 ps foretold
   * - E1
     - The interface specification still said that an idle lane's fields carry no meaning, and nothing in it said that ``det_tap_pattern[9]`` follows ``det_tap_valid[1]``. A lane with ``det_tap_coef`` not 0 and its valid at 0 broke no written rule at the ports, though the interface is what the bench and the integrator work from.
     - Serious
     - The interface states the idle value (every field 0 while the lane's valid is 0, from ``q + 2`` of a main reset on), marked as release 1.3's, in the port table, the budgets paragraph and Tap outputs, with bit 9 equal to ``det_tap_valid[1]`` and bit 4 at 0.
     - The bench's added check (``tap fields not 0``), written from that text: fails on release 1.2's RTL (``make eco1-bench-bad``) and passes every run on the patched RTL and the ECO's final netlist in the ECO top's sign-off run. The four-state reset run of the ECO's RTL checks the same value from cycle ``q + 2`` of the start reset, which the bench does not see, and fails on release 1.2's RTL and on a lane bit without its valid (``make eco1-reset-x``); the tap bus alone under random updates and resets checks it in every cycle from the first edge in reset, and fails on a last station without its own clear (``make eco1-tapbus-idle``)
   * - E2
     - The plan said that the outputs keep their timing arcs. ``det_tap_pattern[9]``, driven from a tie cell in release 1.2, has no arc in its Liberty and gains one through the port buffer of ``det_tap_valid[1]``, and both ``det_tap_valid`` nets gain an input (about 17 to 20 um of wire to the OR gate), on the two worst output paths (+226.6 and +251.2 ps at SS in run 27).
     - Minor
     - The specification says which arcs change and that the detector is timed against the ECO top's views. The hand-off gives those views.
     - ECO top's sign-off run (output setup and hold at ``det_tap_valid`` and ``det_tap_pattern[9]``), its Liberty check and hand-off SDC check, and the port slack table of the release record
   * - E3
     - The plan said that a capture cycle loads the functional value. With ``station_valid[0]`` at 0 after shift, the bank's clock gate is closed in the capture cycle, so the bank keeps a shifted value with its valid at 0 until the lane's next update.
     - Minor
     - The specification and the interface define the idle value from a main reset on; the block needs a main reset after scan test in any case. The design is not changed.
     - Scan flush of the ECO top (shift unchanged through every chain); the bench's check starts from a main reset

The review also worked the following through and found them sound: the row
schedule with at most one read, one write-back and one boundary start per
cycle, the queue and interlock on order-5 de Bruijn bits, the tap bus with one
holding register per tile, the feeder capacity, the context addressing, the
tile and top outlines, the pin counts and channel tracks, the ``det_`` budgets,
the SRAM read path, the register-file read and bypass path, the insertion
delay, the IR split, the routing layers and the tile's hold-buffer share. The
schedule figures were worked again for ``ORDER = 2`` after B3.
