=====================================
Release 1.0: views on sign-off's wires
=====================================

Run 20 is the release run. It built both levels from a clean checkout of
commit 0b7ea1d with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` (the whole sign-off of the tile and the top, then the
project's own checks), ``make handoff``, and the sign-off command's release
bars at both levels (``signoff run ... --release``). The RTL is the frozen one
(commit f9c17bd). The only change to the flow since run 19 is where the timing
views take their wires from.

The views' wires
----------------

Up to run 19 each level's timing views and hand-off parasitics came from the
layout tool's own extraction. That extraction writes the same parasitics
whether the cut layers have a resistance or not (the tile's file was identical
byte for byte with and without the platform's via values), while OpenROAD's
extraction with them equals the sign-off command's parasitics line for line, at
both levels. Against sign-off's parasitics, the views of run 19 missed the
Liberty check at 34 port figures:

::

   corner quantity               ports  model - flat (ps)  worst port
   SS     setup                     46              +21.9  ring_in_data[5]
   SS     hold                      46              -13.3  det_dec_stream[2]
   SS     late clock to output      68              -13.6  det_tap_coef[33]
   SS     early clock to output     68              -11.8  det_tap_coef[33]
   LIBERTY CHECK FAIL: 34 port figures beyond 10.0 ps at SS, FF

A view that asks for 13 ps less hold, or gives 13 ps less clock to output,
than the layout has would hide a hold miss in the SoC. The views are now
written from OpenROAD's extraction of each routed level
(``flow/common/openroad_extract.tcl``, with the cut resistances in
``flow/common/cut_resistance.tcl``), and the hand-off parasitics are copies of
it. Written so from run 19's own layouts, the same check passed with every
figure within 8.1 ps.

Results
-------

The tile's flow does not read its views, and it came out identical to run 19:
the same slacks, cells, area, power and IR drop. The top's flow reads the
tile's views, whose arcs moved by 0.3 to 1.4 ps, and its layout changed more
than that: the hold repair at global route found 2 endpoints to mend and
inserted 3 buffers, where run 19's found 26 and inserted 834, and the top
ended with 14,335 placed cells (run 19: 15,131).

.. list-table:: Sign-off slack (ps), setup and hold, run 20
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level, mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - tile, func
     - +40.5
     - +41.5
     - +319.1
     - +24.2
     - +440.7
     - +13.8
   * - tile, shift
     - +4746.6
     - +41.5
     - +4809.8
     - +24.2
     - +4840.7
     - +13.8
   * - top, func
     - +69.9
     - +35.2
     - +255.4
     - +17.9
     - +332.1
     - +3.3
   * - top, shift
     - +4244.9
     - +35.2
     - +4444.1
     - +17.9
     - +4552.0
     - +3.3

Flat timing of both levels on sign-off's parasitics (``make flat-timing``):

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          40.5     144.8      35.2      35.7      501.8      99.4   57235
   func   FF         319.0     533.6       3.3      18.9      345.8      81.2   57235
   shift  SS        4247.5    9144.8      48.8      61.7      501.5      99.2   57235
   shift  FF        4547.1    9533.6       9.9      27.0      341.3      74.5   57235
   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 40.5 (crossing 144.8), hold 3.3 (crossing 18.9), insertion 501.8, skew 99.4 ps

The Liberty check of the top, now on the same parasitics that sign-off reads:

::

   corner quantity               ports  model - flat (ps)  worst port
   SS     setup                     46               +7.5  ring_in_data[7]
   SS     hold                      46               +6.1  ring_in_frame
   SS     late clock to output      68               +1.2  det_tap_coef[2]
   SS     early clock to output     68               -0.4  det_tap_coef[35]
   FF     setup                     46               +3.8  ring_in_data[7]
   FF     hold                      46               +2.6  ring_in_frame
   FF     late clock to output      68               +0.8  det_tap_coef[29]
   FF     early clock to output     68               -0.3  det_head_busy
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF

.. list-table:: Run 19 against run 20
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19 (ffb01a9)
     - Run 20 (0b7ea1d)
   * - Top setup at SS, hold at FF (ps)
     - +83.9 and +11.6
     - +69.9 and +3.3
   * - Flat insertion, SS and FF (ps)
     - 498.2 and 351.4
     - 501.8 and 345.8
   * - Flat skew, SS and FF (ps)
     - 91.7 and 88.6
     - 99.4 and 81.2
   * - Top's skew at SS before and after the clock balance (ps)
     - 99.2 and 91.3
     - 108.2 and 99.6
   * - Hold buffers, tile and top (share of cell area)
     - 4.84% and 4.66%
     - 4.84% and 1.98%
   * - SLVT share, tile and top (of cells)
     - 1.34% and 1.63%
     - 1.34% and 1.96%
   * - Liberty check on sign-off's parasitics, worst figure (ps)
     - 21.9 (34 misses)
     - 7.5 (none)
   * - Hand-off SDC against sign-off SDC's port slacks (ps)
     - 0.01
     - 0.00
   * - Top power at TT, IR drop VDD and VSS
     - 134.0 mW, 1.31% and 1.25%
     - 134.0 mW, 1.31% and 1.25%

Every figure meets its limit, but two margins shrank. The flat skew at SS is
0.6 ps inside the 100 ps limit. The trunk trim, which the top's clock tree
stage takes from a trial layout, put the tiles of columns 0 and 1 about 10 ps
ahead of those of columns 2 and 3 at SS (late arrivals of 490 against 500 ps),
where run 19's trial gave them within 3 ps. The clock balance after routing
brought the skew from 108.2 to 99.6 ps with threshold swaps alone. The top's
hold at FF is +3.3 ps, on its own feeder path from ``u_feeder.data_switch`` to
``u_feeder.u_pair_reg.q[0]``, where run 19 kept +11.6 ps. The trim is
measured once on a trial without a trim, and a small change in the tile's views
moved the final tree by several picoseconds.

A second pass does not mend it (run 21). Measured on run 20's own routed tree, the trim
comes out at +2.4 to +2.7 ps for the tiles of columns 0 and 1 and -2.9 to -4.3 ps
for the others (the trial gave +7.0 to +7.6 and -1.9 to -3.6). The top's flow
from the clock tree stage on, rebuilt with that trim on a copy of run 20's
build, gave 116.6 ps of skew at SS before the clock balance and 110.7 ps after
it, worse than run 20. The routed trunk follows the trim only to within several
picoseconds, so the skew margin of this structure stays at a few picoseconds
either way; more margin needs a shorter trunk or tile tree, as the closure
record says.

Every project check passes and fails on its bad input: the shares, the scan
flush of the tile's 6 chains (1,148 to 1,150 flops) and the top's 52, the
four-state reset run, the hand-off SDCs (six files, 0.00 ps from the sign-off
SDC's port slacks) and the Liberty check. ``make signoff`` took 4,771 s at 8
threads and ``make handoff`` under a second.

Verdicts
--------

::

   SIGNOFF OPEN npe_tile (not signed off): 26 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN npe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL npe_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL npe_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the recording runs, the last two the release bars.
Under ``--release`` nothing may stay open, so the tile's control mutants (13
of 20 caught against 14) fail the tile, and the top's ``levels`` fails on the
tile's verdict. Every other check passes under the release bars, the record
check included (19 figures at the tile and 20 at the top, against those that
the recording run renewed). Release 1.0 is therefore made from these layouts
without sign-off. The top's own mutants are 26 of 30 and 16 of 20 (bars 26 and
14).

Hand-off
--------

``make handoff`` wrote these checksums (``build/handoff/SHA256SUMS``). The
three parasitics files of each level are the same file, since the kit has one
set of extraction rules for every corner.

::

   4ee17066fe77911b01951237959fae267e5abc973e5ed5a99651f542bc892041  npe_top.v
   4a12a3018c02f4d3c6ce1eb0851f583120664d269c1e619c2c6b871210739aa4  npe_top.gds
   1c042bf588e65e187d1e6a82a5e962e59a1d4c9e53ab0cc7e523dbb8afc666e0  npe_top.lef
   9d3b54820a4b91f7eadf0efa47e2ca9fca6f091d76e0aedaf3001829e12823ec  npe_top_ss.func.sdc
   2cb4b708ed55abcc6320ec8763c6b9b0087b2366863f7c222551694ebfebc12a  npe_top_ss.shift.sdc
   e253afe2210747f4d2dad80e59447c5933144bde6f6b4b4a3b080c5c7bc35597  npe_top_tt.func.sdc
   7a84963b7ba1c768a94d2109d706f43b68bb83bdbd6ff0b36bd79f2e1a0b30a6  npe_top_tt.shift.sdc
   c642ee71d880d6461130f0e702c4121f5975f300e524932abc37fcd2630a8db7  npe_top_ff.func.sdc
   461f4bef007b021075749e2a917cfbb39663a36e96a7e75aa909e5c12df71e61  npe_top_ff.shift.sdc
   138dba47332107c29e3403e0b8dc68d43f76bc460e25a63daae2bbe6d148c742  npe_top_ss.lib
   3fadef255703c4d5e7ea70731f4c63d62ec9cc02f4f926d1002b3bcede614d52  npe_top_ss.spef
   c1a3e288b821fcece463ca5b8b03a8d1e18e8128a57f760c4c534888c1eb8494  npe_top_tt.lib
   3fadef255703c4d5e7ea70731f4c63d62ec9cc02f4f926d1002b3bcede614d52  npe_top_tt.spef
   fa2032e0d24e38d71ca1c45eaedd0f995b6ec746a94a75885009b453589c928d  npe_top_ff.lib
   3fadef255703c4d5e7ea70731f4c63d62ec9cc02f4f926d1002b3bcede614d52  npe_top_ff.spef
   698325a6c9de368f319c2652cd9dd55b2906c897edd84ecc10066ee1294e9969  npe_tile.v
   669eed4baad34e3ebc91d26430f58fddc959aa9fa97fbcc4b5fb8490d78ecaf6  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   a4cfcc0860b93957124ce137dde4de3cf9e6e92017893606fbce2a8d3de6c128  npe_tile_ss.lib
   1a7c41c6e950b082537e21c51622d2e799967404d3e5df85b0f821e8f7e6b08c  npe_tile_ss.spef
   c98f146cb6021a70e7e58e330a04b7e68f5341be43a5a26e1070777598790132  npe_tile_tt.lib
   1a7c41c6e950b082537e21c51622d2e799967404d3e5df85b0f821e8f7e6b08c  npe_tile_tt.spef
   1468839e282b88bf28692687a9aaa48efee25584ea461be0b2083e427369525f  npe_tile_ff.lib
   1a7c41c6e950b082537e21c51622d2e799967404d3e5df85b0f821e8f7e6b08c  npe_tile_ff.spef
