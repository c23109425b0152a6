==============================================================
Release 2.1: three RTL repairs and two checks, laid out again
==============================================================

Release 2.1 is release 2.0 with three faults of the RTL mended at their cause
and two of the project's checks made to measure what they claim. Both levels
are laid out anew from the repaired RTL with release 2.0's flow, spare plans,
pins, outlines and clocks; no engineering change order was made, so no ECO
script or patch exists for this release. Run 35 is the layout and whole
sign-off of the repaired RTL in a working build, and run 36 the release run
from a clean checkout of commit d985a02 with an empty build folder.

Run 36 gives SIGNOFF PASS on both levels, the tile's release bars (27 passed), the
clock aim of release 1.2 (flat skew 83.3 ps at SS and 83.5 ps at FF) and every
project check but one: the Liberty check finds the top's SS view 15.0 ps
pessimistic in hold at ``ring_in_data[0]``, against its tolerance of 10 ps.
That miss stands in ``signoff/pending``, so release 2.1 is not signed off as a
whole.

The repairs
-----------

Commit 1482cdd holds the three RTL changes, and it is the new RTL freeze. Each
has a case in the top-level testbench that fails on release 2.0's RTL (commit
76b5ea6) and passes on the repaired RTL, in the four-state simulator and in
Verilator. Design review rows F1 to F3 give each failing case and its fix.

- Reset synchronizers (``npe_reset_sync``). The second stage was cleared
  straight from the pin, so the logic entered reset one cycle early through
  one flop that drives ``det_head_busy``, every synchronous reset and every
  clock-gate enable. Now only the first stage samples the pin, in both
  instances, and the crossing entries of the top's sign-off configuration name
  the first stages alone. The rst_edges case on release 2.0's RTL::

     det_head_busy 1 in cycle q + 1 with no head switch pending
     pattern 14: the update due in cycle q + 2 did not leave (case word 1103)
     ring reset: byte 87 sampled in ring cycle q + 1 left as frame 0 data 00 in q + 2, expected frame 0 data 87
     ring reset: frame marker 05 sampled in ring cycle q + 1 left as frame 0 data 00 in q + 2, expected frame 1 data 04

- Full parking (``npe_feeder``). With 1,024 pairs parked that the detector
  never decides, every new pair was dropped, marked pairs too, so no later
  stream could realign until ``rst_n``. Now a pair that finds the parking full,
  after the decision of its cycle, takes the oldest pair's place; the oldest
  passes as a taken pair (its stream-table entry retired, a head mark on it
  reached) and is counted in SMP_DROPPED. The reference model follows the same
  rule (the decision of a cycle first, then the oldest-pair discard); the
  streams case was generated again (its 40 dropped pairs now come from the old
  end), and the model's overflow test asserts 16 discarded, 984 jumped and no
  decision lost. The parking_full case on release 2.0's RTL::

     DEC_DROPPED: register 0a reads 03e9, expected 0001
     SMP_DROPPED: register 0b reads 08f8, expected 01d8
     UPDATES reads 409, expected 1506
     parking_full: 0 of 2 head switches ended, det_head_busy 1 at the end

- Assertions in scan shift. Every assertion of the design (``npe_ctx_ctrl``,
  ``npe_feeder``, ``npe_scheduler``, ``npe_tapbus``, ``npe_tile``) is now off
  while ``scan_en`` is 1 and stays disarmed until the next functional reset.
  The scan_shift case on release 2.0's RTL stops four shift cycles in::

     [3443.0 ns] %Error: npe_ctx_ctrl.sv:239: Assertion failed in npe_tb.dut.u_ctx.g_rdata[0].copy_matches_active

  The four-state simulator reports the same failure and runs on to BENCH
  PASS, so a bench run now passes only if the simulator also exits with 0.
  With that rule, the rst_both run met an assertion at its first clock edge
  from a random start, before any reset had acted; the bench now holds the
  design's assertions off until the start resets of the first case are over.

The sign-off command allows at most twelve bench runs, so the bench now takes
several cases in one run (``+test=a,b``), each after both resets and its own
programming, with its own files, seed and checks. The new cases run first in
their runs (scan_shift then head, rst_edges then rst_main, parking_full then
streams), so on release 2.0's RTL their own checks fail before any other. Every
case also checks ``det_head_busy`` in cycles ``q`` and ``q + 1`` of each main
reset. The four-state reset run judges the tap lanes' idle value from
``q + 3``, and the tap bus run now drives its resets through the reset
synchronizer and requires every update at a last station in ``q + 1`` to leave
in ``q + 2`` (it fails with release 2.0's synchronizer: ``497 misses, first at
cycle 24``).

The checks
----------

- Hold buffers. The shares check counted only cells named ``hold<N>``, while
  the top's route inserts a ``hold_narrow`` buffer at each end within the hold
  margin and a five-buffer ``scan_delay`` line ahead of each top chain, both
  for hold, and setup repair inserts hold buffers of its own to mend its moves
  (four in the tile, which the tile's record missed). The check now counts
  every cell that a hold step inserts (``hold<N>``, ``hold_narrow<N>``,
  ``scan_delay<N>``) at both levels, both levels keep the record of those cells
  from the clock tree stage on, and the check fails a recorded cell without a
  hold name and a hold-named cell that no step recorded
  (``make shares-record-bad``). On run 35's layouts the top's share is 4.99% by
  the new count and 4.70% by the old; release 2.0's layouts are gone, so its
  true figure was not measured.
- Top floorplan. ``make floorplan-check-top`` (aspect, channels, pin sides,
  macro orientation, chains) is now a project check, with a bad input (tile 1
  half a micron east) that fails on the widened channel.

Run 35: the repaired RTL in a working build
-------------------------------------------

Run 35 laid out both levels from commit 1482cdd (22 min on 8 threads). The
tile's netlist is release 2.0's (its only change is in assertions), and so is
its layout to the tenth of a ps. The top synthesized to 7,043 cells (7,026),
and its balance took the skew of its tables from 102.9 to 83.4 ps with 23 swaps.
The whole sign-off command on the working build gave the tile SIGNOFF PASS (27
passed) and the top 28 passed with one failure, the record check
(``excepted_endpoints: 682, recorded as 692``), since a run without
``--record`` compares with release 2.0's figures. Top setup at SS +40.2 ps,
hold at FF +12.7 ps, power 203.77 mW, IR drop 1.78% and 1.38%, mutants 27 of 30
and 16 of 20. CI on a clean clone of commit 8bbdb26 failed the sign-off
command's design check (``bench/runs: 15 runs (at most 12)``), which the
bench's runs of several cases mend (commit ed2a92b).

Run 36: release 2.1
-------------------

Run 36 started at 06:28 UTC from a clean checkout of commit d985a02 with an
empty build folder (``make signoff THREADS=8 SIGNOFF_ARGS=--record``, ``make
handoff``, then ``signoff run ... --release`` on both levels). Both final DEFs
are byte for byte run 35's. The ``make signoff`` step took 196 min (06:28 to
09:44 UTC; the end of run 35's sign-off, two CI runs and two diagnostic
timing sessions shared the machine), and failed only on the Liberty check;
``make handoff`` passed. The release bars ran on the same build once both
sign-off runs had ended, the tile's beside the last project checks.

- ``npe_tile``: SIGNOFF PASS, 26 passed (the record check wrote
  ``runs/signoff.csv`` and is not counted). Release bars: SIGNOFF PASS, 27
  passed (15.1 min).
- ``npe_top``: SIGNOFF PASS, 28 passed (record written). Release bars: started
  at 09:53 UTC and not ended when the session had to land (every check that had
  ended had passed, the layout checks still running); no verdict is recorded.
- Project checks: ``project checks failed: liberty-check``. Flat timing,
  shares, spares, spare plans, pins, both scan flushes, the four-state reset
  run, the tap bus run, the six hand-off SDCs, the balance's repeat and the top's
  floorplan pass, and every bad input failed as it must (18 copies).

The Liberty check failed at one port::

   corner quantity               ports  model - flat (ps)  worst port
   SS     setup                     46               +7.7  ring_in_data[7]
   SS     hold                      46              +15.0  ring_in_data[0]
   SS     late clock to output      69               +1.0  det_tap_pattern[9]
   SS     early clock to output     69               -0.9  det_tap_coef[12]
   FF     setup                     46               +3.8  ring_in_data[7]
   FF     hold                      46               +7.5  ring_in_data[0]
   FF     late clock to output      69               +0.6  det_tap_coef[42]
   FF     early clock to output     69               -0.3  det_tap_coef[10]
     miss: SS ring_in_data[0] hold: 27.5 ps in the model, 12.6 ps flat (+15.0)
   LIBERTY CHECK FAIL: 1 port figures beyond 10.0 ps at SS, FF

The SS view asks 27.5 ps of hold at ``ring_in_data[0]`` where the block needs
12.6 ps, so it is pessimistic, and a SoC timed with it adds hold margin that the
block does not need; the ring ports have 10 ns budgets each. In the new top the
pin reaches the ring node's decode logic through three buffers that repair
added (``rebuffer213``, ``rebuffer212``, ``load_slew5363``). In a flat session
of the check's own setup, its worst hold path ends at
``u_ring.u_regs.command[0]`` (data 175.0 ps, clock 184.9 ps, hold 2.6 ps), and
the same session with ``scan_mode`` and ``scan_en`` left free gives the same
path, so the test pins' case analysis does not explain the difference. For
``ring_in_data[7]`` model and flat agree (32.0 and 31.9 ps). The path that the
model takes for ``ring_in_data[0]`` was not found; the run ended too late in the
session for a change and a further release run. The miss stands in
``signoff/pending``, so release 2.1 is not signed off as a whole, although both
levels give SIGNOFF PASS.

Flat timing on the sign-off command's parasitics:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          36.2      40.0      38.4     106.3      510.6      83.3   57994
   func   FF         318.2     501.5      10.2      34.6      355.8      83.5   57994
   shift  SS        4204.6    9091.8      40.5     110.9      510.3      82.9   57994
   shift  FF        4525.7    9522.7      14.0      34.7      353.7      80.5   57994
   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 36.2 (crossing 40.0), hold 10.2 (crossing 34.6), insertion 510.6, skew 83.5 ps

Shares and spares (``make shares spares``)::

   npe_tile: hold buffers: 3049 cells (hold repair 3049, ends within the margin 0, scan input delay 0), 236.1 um2, 3.73% of cell area
   npe_top:  hold buffers: 1391 cells (hold repair 1316, ends within the margin 55, scan input delay 20), 93.1 um2, 4.99% of cell area
   npe_tile: hold record: 3049 cells, 3049 still placed, 3049 named as hold cells
   npe_top:  hold record: 1391 cells, 1391 still placed, 1391 named as hold cells
   npe_top: 766 spare cells in 46 groups, 83.1 um2, 4.45% of 1866.3 um2 of the level's own cells
   largest distance from a flop to a group: 57.2 um (u_ctx.ctx_ram_ce[1]$_DFF_P_), over 2279 flops

The top's floorplan check (``make floorplan-check-top``, now a project check)
and the balance's repeat::

   aspect: 1.600
   die: 540.000 x 337.500 um
   channels: 10, 11.982 to 11.994 um
   chains: 4, flops 225 to 682
   FLOORPLAN CHECK PASS: npe_top, 2931 checks, 0 missed
   SS: skew 83.3 ps, foretold 83.3 ps, 83.3 ps after a second pass of 0 swaps
   FF: skew 83.5 ps, foretold 83.4 ps, 83.5 ps after a second pass of 0 swaps
   CLOCK BALANCE REPEAT PASS: within 2.0 ps of the foretold skew, and a second pass gains at most 2.0 ps

Against release 2.0 (run 34):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 34 (release 2.0)
     - Run 36 (release 2.1)
   * - Setup at SS, sign-off: tile, top; flat
     - +36.2, +58.5; +36.2 ps
     - +36.2, +40.2; +36.2 ps
   * - Hold at FF, sign-off: tile, top; flat
     - +10.2, +12.7; +10.2 ps
     - +10.2, +12.7; +10.2 ps
   * - Flat skew, func SS and FF; shift SS and FF
     - 85.0, 80.0; 84.8, 73.7 ps
     - 83.3, 83.5; 82.9, 80.5 ps
   * - Flat insertion at SS and FF
     - 512.3, 353.9 ps
     - 510.6, 355.8 ps
   * - Mean clock arrival at the top's registers, ``clk`` SS, TT, FF
     - 467.0, 363.1, 307.5 ps
     - 467.5, 361.9, 304.4 ps
   * - Power at TT: block; each tile; the top's clock
     - 203.7; 16.42; 2.26 mW
     - 203.8; 16.42; 2.28 mW
   * - IR drop, VDD and VSS: tile; top
     - 0.35, 0.32%; 1.77, 1.38%
     - 0.35, 0.32%; 1.78, 1.38%
   * - Hold buffers (share of cell area): tile; top
     - 3.73%; 5.03% (``hold<N>`` only at the top)
     - 3.73%; 4.99% (every hold-step cell)
   * - SLVT share of cells: tile; top
     - 0.93%; 1.92%
     - 0.93%; 1.97%
   * - Synthesized and placed cells: top's own
     - 7,026; 15,367 and 766 spares
     - 7,043; 15,113 and 766 spares
   * - Farthest flop from a spare group: tile; top
     - 12.4; 59.7 um
     - 12.4; 57.2 um
   * - Mutants caught: tile; top
     - 29 and 14; 27 and 16
     - 29 and 14; 27 and 16
   * - ``det_tap`` worst output setup at SS; hold at FF
     - +199.5 (``det_tap_valid[0]``); +61.5 ps
     - +219.7 (``det_tap_valid[0]``); +69.8 ps

The top's sign-off setup fell from +58.5 to +40.2 ps at SS, and its flat
crossing setup from 70.6 to 40.0 ps; flat setup of both levels stays +36.2 ps,
which the tile sets. The top's placement is new, and neither figure was traced
to a cause beyond it. The true hold-buffer share of release 2.0's top was not
measured (its layouts are gone); by the old count it was 5.03% and is now
4.70%, by the new count 4.99%.

Hand-off checksums (``build/handoff/SHA256SUMS`` of run 36; the tile's files
equal release 2.0's but for the parasitics' date line):

::

   eef8bccf63afd61ca50ab0b7454b8a4e4f8482bda86d9c59864cf100ed19e5f3  npe_top.v
   e30bca1a8b22b82f6ba31d24ebb26602b44cdcc9524caf07ee57291e660797dd  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   8ac029ce30ad39942dd81bb552d4aaa2d10c41630dff46d8c7bcf83121655fb4  npe_top_ss.func.sdc
   92d7f19616a76c107c26ec712b3b1707f02796925423cf2068d104cf2410e92f  npe_top_ss.shift.sdc
   3cf623862e00eea096f79bcfe17f10d3b732c8dc0f10f127e26f4d3cc464da21  npe_top_tt.func.sdc
   4d478b96dd00eeb1694fbfcb594f8385ddc65b82391944ffb5923e0b6c0d72a9  npe_top_tt.shift.sdc
   8132f81640f39ee0a41d820f7a1f34c0d24b5c5d5dc9bb2c58828a608687c3c5  npe_top_ff.func.sdc
   a581874c07f44b7e14e716c2532c0fe291c264a70a45f7c1a2db9db72930b7b2  npe_top_ff.shift.sdc
   359bdcd3e875b0a145b6d78d0e3efa2d5fedecd6092d896521414fea29d37367  npe_top_ss.lib
   447d6e9b8dd287ba6fdda86b5bdd3e28470bf2ef2671deb3e90ba15f790cacaf  npe_top_ss.spef
   94c796d7754ab92566bce8df76a03ed4b19f90d0de7d2c492b1abe2682749992  npe_top_tt.lib
   447d6e9b8dd287ba6fdda86b5bdd3e28470bf2ef2671deb3e90ba15f790cacaf  npe_top_tt.spef
   ef0384c469065a414174e544dfbbd2aaf3df04aae51463526202e1ea3811fa61  npe_top_ff.lib
   447d6e9b8dd287ba6fdda86b5bdd3e28470bf2ef2671deb3e90ba15f790cacaf  npe_top_ff.spef
   15bd66098e08518da9ed70f99bf510667633938217c68022ff29552b4407250f  npe_tile.v
   cb4a757aceccbb5ae54649132fc5f42fef226c063642102ee7ce236f8fd3a05e  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   b15241b80e2d10891eff33af3f97a55683cc7e4f37ad887c654f6f20094fcb17  npe_tile_ss.lib
   c75b7e4bc2b279bf0ce4508ed7437a91c96a9663ab1a10c1c01d9463bd8b0ab8  npe_tile_ss.spef
   271863a63959b4fe0cfb8d7ca8b10db9699590f12460d457cb75224175448b2d  npe_tile_tt.lib
   c75b7e4bc2b279bf0ce4508ed7437a91c96a9663ab1a10c1c01d9463bd8b0ab8  npe_tile_tt.spef
   63bb5b964b4da82ab3e36aa6b281baddd82882b33c1bf3e071471dcb51c9a08c  npe_tile_ff.lib
   c75b7e4bc2b279bf0ce4508ed7437a91c96a9663ab1a10c1c01d9463bd8b0ab8  npe_tile_ff.spef


What failed or went unchecked
-----------------------------

- The Liberty check failed at ``ring_in_data[0]`` (above), and the cause is not
  traced. It stands in ``signoff/pending``.
- The parking_full case drives one marked decision about 1,050 cycles after its
  pair, past the interface's largest lag of 480 cycles, to show that a marked
  pair discarded by a full parking leaves no entry; the block's answer there
  (the decision is dropped and counted) is defined, but the input is outside
  the interface.
- The RTL has no scan chains, so the scan_shift case shifts functional
  activity with random inputs, not data through the chains; the scan flush of
  both netlists covers the chains.
- The sign-off command's bench takes 36.3 s of simulation for the top's twelve
  runs, near its guide of 40 s for all runs together.
- No metal-only change has been run on release 2.0 or 2.1; the fourteen
  survivors' arguments (design review M3 and M4) are reasoned, not proved; the
  tile's control mutants meet their bar exactly (14 of 20); SRAM power stays an
  estimate.
