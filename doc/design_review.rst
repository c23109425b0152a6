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
outputs and main reset, and the ECO plan. S1 to S9 come from a review of
release 2.0's spare-cell plan and of the fold of ECO 1 into the RTL, by a
reviewer with no part in either, against the requirements, the plan, the flow
scripts and a first routed tile and top with spares. M1 to M4 are the mutants
that the sign-off command's draw left on release 2.0's RTL, each with its test
or the argument that no input sequence at the level's ports can tell it from
the design. F1 to F5 are faults of release 2.0 that tests at the top's ports and
a reading of the project's own checks showed, each with a test that fails on
release 2.0. F6 is a fault of the timing views of release 2.1's first release
run (run 36), which the Liberty check showed.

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
     - The interface states the idle value (every field 0 while the lane's valid is 0, from ``q + 3`` of a main reset on), marked as release 1.3's, in the port table, the budgets paragraph and Tap outputs, with bit 9 equal to ``det_tap_valid[1]`` and bit 4 at 0.
     - The bench's added check (``tap fields not 0``), written from that text: failed on release 1.2's RTL (release 1.3's ``make eco1-bench-bad``) and passes every run on the RTL and the final netlist, in the RTL since release 2.0. The four-state reset run checks the same value from cycle ``q + 3`` of the start reset, which the bench does not see, and fails on a lane bit without its valid (``make reset-x reset-x-idle-bad``); the tap bus behind the reset synchronizer under random updates and resets checks it in every cycle from ``q + 3``, and fails on a last station without its own clear (``make tapbus-idle tapbus-idle-bad``)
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
   * - S1
     - The first routed top with spares left 80 of its 2,280 flops more than 40 um from any group, the worst 85.2 um (``u_ctx.g_rdata[7]``): the context port's registers beside the SRAMs had no group near them, since the context control's group stands in the central channel and the plan's grid dropped, without a word, every point that fell on an SRAM. CI checks the tile alone, so only a whole run of the top shows this.
     - Serious
     - A spread group over each context SRAM, in the gap to its tile, beside the context port's registers, and field groups on a 45 um grid in the south and north strips. The generator writes every grid point that it leaves out into the plan. ``make spares`` checks the distance on the routed top in ``make signoff``, against 60 um at the top (Spare cells in the specification says why not 40).
     - ``make spares`` on both routed levels (run 34: 12.4 um in the tile, 59.7 um at the top, where the first routed top had 85.2 um), and ``make spares-top-bad``, whose plan without the group over SRAM 6 fails on the distance
   * - S2
     - The ring group was split over two rows 29.7 um apart: the channel between tiles 0 and 1 is 7.9 um wide, and the generator looked for one free run for each half of the group, with no bound across the rows. The ring group's flops sat in the central channel on a tie net 30 um long.
     - Minor
     - The generator places each cell on the free sites nearest the anchor, within 3 um across the rows and 12 um along them, filling the next row when one is full.
     - The plan: every group lies within 6.7 um along and two rows across; ``make spare-plans`` regenerates it and compares
   * - S3
     - The bus group held 24 AND gates, two NAND and inverter pairs short of the 28 that release 1.3's change needs on a lane.
     - Minor
     - 28 AND gates in each bus group.
     - The worked case in the integration notes (Metal-only changes), on paper
   * - S4
     - The spare check passed a spare flop whose clock pin was on any net with a driver: a leaf of the other clock, a data net or the clock port's own net. The clock of a group came from its name alone.
     - Minor
     - The plan gives each group's clock. The check traces each spare flop's clock through buffers and inverters to a port, which must be that clock's, and once the tree is built the flop must hang on a leaf of it.
     - ``make spares-top-bad``: a copy with a ring spare flop on a leaf of ``clk`` fails on that flop
   * - S5
     - Once a change uses a spare, the spare check fails on it by design, and nothing said which spares a change used.
     - Minor
     - The check takes a list of used spares, which it holds to their sites alone. The integration notes say how a change uses it.
     - Not run: no metal-only change has been made on release 2.0
   * - S6
     - The hold-buffer and SLVT shares counted the spares in their denominators, which lowered the top's hold-buffer share from 7.36% to 7.11% on the first routed top.
     - Minor
     - The shares leave the spares out of both the count and the area.
     - ``make shares`` on both routed levels (run 34: hold buffers 3.73% of the tile's cell area and 5.03% of the top's, spares aside)
   * - S7
     - Some leaves of the trees clock spare flops only, and every spare flop is clocked in every cycle. The power and IR drop of release 1.2 no longer describe the block.
     - Minor
     - The top's groups in the open strips, away from its registers, have no flops (field groups). The release run measures power and IR drop again.
     - Sign-off power and IR of both levels in the release run (run 34: 203.7 mW against 201.7 mW in run 31, the top's clock 2.26 against 1.97 mW and each tile's 3.74 against 3.60 mW; IR drop 1.77% at the top and 0.35% in the tile, within 2% and 1%)
   * - S8
     - A spare flop has no reset, and the four-state reset run reads the RTL, so a change that uses a spare flop as state and forgets its reset would pass it.
     - Minor
     - The integration notes say that a change adds the reset as logic at the flop's D pin and builds an enable as a hold loop; such a change needs a four-state run of its netlist.
     - Not run: no metal-only change has been made on release 2.0
   * - S9
     - ``make spares-bad`` named one DEF and edited another, and the kit's path was fixed in the scripts.
     - Minor
     - The bad inputs are made from the tile's placed DEF, which the target names, and the scripts read the kit from ``FLOW_HOME``.
     - ``make spares-bad``, in CI
   * - M1
     - The sign-off command's draw on the folded RTL left the ring node's ``config_pending`` kept at 1 after a configuration starts. The ring side then sends the configuration again every three ring cycles, and a ring write that lands on the edge of such a send is staged about 64 ns after its byte 3, where the interface promises 60 ns. No run wrote the ring close enough to a head switch's copy to see it.
     - Minor
     - The head run writes ``FORGET_K`` to another value and back before each head switch, with byte 3 61.5 ns before the copy edge, in a new ring-cycle residue each time, and the switch must take the value written last.
     - Head run (the mutant fails it); the bench's own check that every load point got its write
   * - M2
     - The tile's draw left the rotation's negative saturation at 24 bits stuck: the top never loads an entry above 2^22, but the tile's context port accepts one.
     - Minor
     - The tile's context run loads four factors at full range and sends one vector each, which saturates in both directions.
     - Tile's context run (the mutant fails it); tile coverage without its former exclusion
   * - M3
     - Survivors of both draws that make a pipeline bank load more often or skip its load in reset: a clock-gate enable stuck at 1 (tile 7's scheduler metadata bank), a clock gate's test pin inverted (tile), and the ``~rst_n`` terms of clock-gate enables (three in the top's draw, five in the tile's).
     - Minor
     - None in the design. Every reader of such a bank is qualified by the valid of the next stage, which moves one stage a cycle and which reset clears, so the extra or missing load changes the bank only in cycles in which nothing reads it. For the tile's ``u_rotate_input.u_result_reg`` the changed value does reach row 2's operand of rotation position 1, which is idle for row 2.
     - The argument, worked from the RTL and not run as a proof (the sign-off command's proof gave up on each within its time)
   * - M4
     - Survivors of the top's draw that no port sequence reaches: the tap bus's ``insert`` stuck at 1, the configuration's clock-gate reset term stuck at 0, and tile 7's ``busy_slots`` without reset; and of the tile's draw, rotation position 2 also active for row 1.
     - Minor
     - None in the design. The tap bus and every tile keep one phase after any reset, so a tile's taps arrive just before an insert cycle and forcing the insert changes nothing. The configuration differs in the first reset cycle only, and the tiles keep the value of their last reset edge, the reset value for any reset of three cycles or more. Tile 7's stale count of at most 3 runs out by ``r + 18``, before the first vector that can reach column 3 after a reset issues. Row 1's results of position 2 are ignored by the register file and dropped by back-substitution, and row 0's carry their own values.
     - The arguments, worked from the RTL and not run as proofs; the tap bus run (a project check) kills ``insert`` stuck at 1, since it drives taps in any cycle
   * - F1
     - Each reset synchronizer cleared its second stage straight from the pin, so the logic entered reset one cycle early, through one flop that could go metastable and that drives ``det_head_busy``, every synchronous reset and every clock-gate enable. ``det_head_busy`` rose in ``q + 1``, and a ring byte sampled in ``q + 1`` left as 0.
     - Serious
     - Only the first stage samples the pin and the second takes only the first, in both instances. The crossing entries of the top's sign-off configuration name the first stages alone. Updates due in ``q + 2`` now leave, and the idle value holds from ``q + 3``.
     - rst_edges case (fails on release 2.0's RTL on all three outputs); every case's ``det_head_busy`` check in ``q`` and ``q + 1``; the tap bus run behind the synchronizer (fails with release 2.0's synchronizer); the sign-off command's crossings check
   * - F2
     - A parking full of pairs that the detector never decides dropped every new pair, marked pairs too, so no marked decision found its entry, the feeder stayed unaligned and no update left until ``rst_n``. A head mark taken before the parking filled kept ``det_head_busy`` at 1.
     - Serious
     - A pair that finds 1,024 parked after the decision of its cycle takes the oldest pair's place, and the oldest passes as taken (entry retired, head mark reached) and is counted in SMP_DROPPED.
     - parking_full case (release 2.0's RTL loses 1,097 of 1,506 updates and never ends its switches); the model's overflow test
   * - F3
     - The design's assertions were disabled only in reset and before the first one, and the synchronized resets are inactive in ``scan_mode``, so shifting legal random data stopped the simulation on ``copy_matches_active``.
     - Minor
     - Every assertion is off while ``scan_en`` is 1 and stays off until the next functional reset. Assertions are not synthesized, so no netlist changes.
     - scan_shift case (release 2.0's RTL stops four shift cycles in); the bench rule that a run passes only with the simulator's exit code 0, without which the four-state simulator's report of a failed assertion went unseen
   * - F4
     - The shares check counted only cells named ``hold<N>``, while the top's route inserts ``hold_narrow`` buffers and a ``scan_delay`` line for hold, the top kept no record of its hold cells, and the tile's record missed the hold buffers that setup repair inserts. The top's hold-buffer share was a lower bound.
     - Minor
     - Every cell that a hold step inserts is counted at both levels, both levels keep the record, and the check fails a recorded cell without a hold name and a hold-named cell that no step recorded.
     - ``make shares shares-record-bad``, in the project checks
   * - F5
     - The top's floorplan check (aspect, channels, pin sides, macro orientation, chains) ran in no target of ``make signoff`` or CI, so release 2.0 did not run it.
     - Minor
     - It is a project check, with a bad input whose widened channel must fail.
     - ``make floorplan-check-top floorplan-check-top-bad``, in the project checks
   * - F6
     - The view sessions timed the inputs of a gate that carry one signal as switching together, the layout tool's default, where the sign-off timer times them one by one. On run 36 an AO32 with A2 and A3 on one net, between ``ring_in_data[0]`` and the ring node's ``command[0]``, made the top's SS view ask 27.5 ps of hold at that pin where flat timing needs 12.6 ps.
     - Minor
     - Both levels' view sessions time such inputs one by one, as the sign-off timer does. The layouts do not change.
     - ``make liberty-check`` (fails on run 36's views; passes on run 37's, written so from the same layouts, with every figure within 1.0 ps of flat timing)

The review also worked the following through and found them sound: the row
schedule with at most one read, one write-back and one boundary start per
cycle, the queue and interlock on order-5 de Bruijn bits, the tap bus with one
holding register per tile, the feeder capacity, the context addressing, the
tile and top outlines, the pin counts and channel tracks, the ``det_`` budgets,
the SRAM read path, the register-file read and bypass path, the insertion
delay, the IR split, the routing layers and the tile's hold-buffer share. The
schedule figures were worked again for ``ORDER = 2`` after B3.
