==============================================
Closure: flat clock skew, then sign-off again
==============================================

Runs 09 and 10 left flat clock skew at 115.2 ps at SS and 104.2 ps at FF against
100 ps, with 581.1 ps of insertion at SS. Runs 11 to 18 are the attempts that
followed, each judged on the routed layouts of both levels, and run 19 is the
whole sign-off from a clean checkout on the final flow. The RTL is the frozen
one (commit f9c17bd) throughout; the bench gained the checks of commits 91b528e
and f717afb.

How the attempts were judged
----------------------------

Skew is measured as the specification and ``flow/flat_timing.tcl`` define it:
the latest late arrival minus the earliest early arrival over every flop of
both levels, 5% derate, no credit for a common path. For runs 11 to 18 the
routed DEF of each level was extracted by OpenROAD as the sign-off command
extracts it (``flow/common/openroad_extract.tcl``), and the timer gave the
arrival at every flop with each tile copy linked in. This is the measure that
the clock balance of run 16 on computes in ``flow/npe_top/clock_balance.tcl``.
Runs 17 and 19 give the project's own ``make flat-timing`` on the sign-off
command's parasitics. Each attempt took one full flow of the changed level
(about two minutes for the tile and seven for the top with its trial layout)
and five minutes of flat timing.

Where the skew comes from
-------------------------

Across all runs the earliest early arrival is about 0.855 of the same flop's
late arrival, so skew is about ``(L_max - L_min) + 0.145 L_min`` for late
arrivals ``L``. At the 580 ps of runs 09 and 10 the second term alone is 84 ps.
The tile's own tree spreads by about 18.7 ps (a few dozen configuration and
delay-line flops come early, the back-substitution registers late), which every
tile adds. What is left for the top is then the balance of the eight tile pins
and the top's registers, at SS and FF together.

Attempts
--------

.. list-table:: Flat insertion and skew (ps), routed layouts, OpenROAD extraction
   :header-rows: 1
   :widths: 6 40 11 11 11 11

   * - Run
     - Change
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - 09, 10
     - before (``make flat-timing`` on sign-off's parasitics)
     - 581.1
     - 115.2
     - 386.9
     - 104.2
   * - 11
     - SLVT clock buffers, pads, trunk and clock gates at both levels; tile leaves aimed at 40 ps of slew
     - 510.4
     - 101.5
     - 363.1
     - 90.2
   * - 12
     - run 11, with the last trunk buffer in the middle of tile column 1 driving columns 0 to 2 and column 3 on the third, so that every column comes through four buffers and similar wire
     - 508.4
     - 109.1
     - 348.3
     - 77.9
   * - 13
     - run 12, with the register tree's root and its gates' copies in SLVT
     - 504.0
     - 108.7
     - 343.8
     - 89.3
   * - 14
     - run 11's taps with run 13's register tree
     - 518.4
     - 110.6
     - 363.7
     - 102.7
   * - 15
     - run 11, with a trunk rule of twice the width
     - 507.5
     - 100.1
     - 356.9
     - 85.2
   * - 16
     - run 11 with the clock balance after routing (pads and root delays in LVT)
     - 491.5
     - 89.0
     - 347.6
     - 84.8
   * - 18
     - run 16 with the fixes of run 17, a 20 ps skew limit on the top's register tree, and hold mended on the routed layouts
     - 498.2
     - 91.7
     - 351.4
     - 88.6

**SLVT clock cells (run 11).** The tile's tree, trunk, pads and root delays,
and every clock gate (swapped before the tree is built so that the builder
balances on them) are SLVT; SLVT stays ``dont_use`` for all other cells. With
the tile's leaves aimed at a 40 ps slew rather than the libraries' 36 ps, the
tile tree's mean latency at its clock-tree stage went from 240.2 to 203.3 ps at
SS and from 148.1 to 136.5 ps at FF (aims of 40
to 47 ps gave 203 to 224 ps, since the builder answers small changes with a level
more or less). Skew fell 13.7 ps at SS and 14.0 ps at FF, almost all of it from
the shorter latency. The SLVT share is 1.3% of the tile's cells and 1.6% of the
top's (limit 35%).

**Equal buffers and wire to every tile (runs 12 to 14).** With pads only on the
near columns, the near tiles came 20 to 28 ps early at FF when balanced at SS,
since the pads scale with the cells and the far tiles' delay is mostly wire.
Taking column 2 off the last buffer and column 3 off the third, each column comes
through four buffers; the tiles then met within 12 ps at SS and FF skew fell to
77.9 ps. But the top's registers, whose tree was unchanged, spread over 39 ps at
SS in two groups about 18 ps apart, against 18 ps in run 11, and SS skew rose to
109.1 ps. An SLVT root and SLVT gate copies for the register tree (run 13) and
run 11's taps with that tree (run 14) showed the same split; the cause was not
found, and both were dropped. Reaches of 80 um in the register tree, tried with
run 13, made it 531 ps deep at SS against 364 ps.

**A wider trunk (run 15).** A non-default rule of twice the width on the
trunk's nets changed nothing that extraction could see: the router wrote every
segment of those nets with ``TAPER``, that is at the default width, so the
layout's trunk stayed narrow. The layout tool's own estimate had taken the wider
wire, which is also why an earlier wide trunk read 50 ps later in sign-off than
in the flow. Dropped.

**Clock balance after routing (run 16).** The remaining miss in run 11 was
balance: pads land within about 7 ps of their target, and the trim from the
trial layout misses the final layout by a few ps more, so tiles spread by 15 to
25 ps from run to run (run 11 measured 101.5 ps and run 17, on the same flow,
111.5 ps). After detailed routing the top is now extracted by OpenROAD, timed
flat with the tiles linked in at SS and at FF, and each pad and each cell ahead
of the register tree is tried in the other threshold flavours of its footprint;
the swaps that give the least skew at the worse corner go into the routed
database, with no wire moved. Pads and root delays are built in LVT so that a
swap can make them faster or slower. In run 16, six swaps took skew from 100.1 to
89.0 ps at SS and left FF at 84.8 ps, exactly as the tables foretold; the tiles
then met within 3 ps at SS.

**Run 17** was the whole sign-off of run 11's flow (commit f7cd1cc) from a clean
checkout. Besides the skew (111.5 ps at SS), it failed the top on 54
scan-enable pins at up to 0.343 ns against 0.32 ns and on one scan hop at
-0.2 ps of hold at FF, read the tile's hold at +1.3 ps, and failed ``record`` at
both levels, whose figures (the bench's window after the new checks, power) had
moved from ``runs/signoff.csv``::

   FAIL  record       16 of 19 items passed
         fail bench_window_end_ns: 4840.5, recorded as 3536.5 (within 70.7)
         fail power_mw: 8.0114, recorded as 9.5264 (within 0.191)
   SIGNOFF FAIL npe_tile (not signed off): 26 passed; failed: record; open: mutants
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 54 pins over; worst load_slew5353/A 0.3425 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000188 ns (at least 0), u_ctx.ctx_save$_DFF_P_/QN to
         u_tapbus.g_lane[1].g_station[2].u_station_reg.q[16]$_DFF_P_/SI
   SIGNOFF FAIL npe_top (not signed off): 26 passed; failed: slack, electrical, record; open: levels
   FLAT TIMING FAIL: routed layouts, extracted parasitics, propagated clocks; setup 32.2 (crossing 72.0),
   hold -0.2 (crossing 17.7), insertion 513.9, skew 111.5 ps

The timer had left the constant scan enable's rebuffered nets out of slew
repair, so repair now sees the enable switching, before and after setup repair.
The tile's one short hop had met hold by 15 ps on the global routes and by
0.2 ps once routed; both levels now mend hold on the routed layout (the tile
after detailed routing with an 8 ps margin, the top after its clock balance with
5 ps). The project's other checks passed on run 17 (shares, scan flush, the
four-state reset run, the hand-off SDC and the Liberty check).

**Run 18** put those fixes on run 16. With the register tree's skew limit at
35 ps its routed registers spread by up to 36 ps in one layout, and the balance
could then reach only 97.9 ps; at 20 ps they stay within 9 ps and no longer wait
at the root for the tiles. The balance foretold 91.3 ps at SS and 88.4 ps at FF,
and flat timing after the routed hold repair read 91.7 and 88.6 ps. Sign-off's
slack and electrical checks alone then passed at both levels (hold +13.8 ps in
the tile and +11.6 ps at the top). The routed hold repair took the top's hold
buffers from 2.25% to 4.66% of its cell area and the tile's from 4.46% to 4.84%
(limit 8%).

Run 19: whole sign-off from a clean checkout
--------------------------------------------

Commit ffb01a9 (flow 9cc71fd) was cloned with an empty build folder and built
by ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: both levels to GDS, the
tile's views, the top with its trial layout and clock balance, the whole
sign-off command on the tile and then the top, and the project's checks. The
record option renewed ``runs/signoff.csv``, which moved since runs 09 and 10
(the bench's window after the new checks, power with SLVT clock cells). The
clock balance made the same nine swaps as in run 18 and foretold the same skew.

::

   npe_tile                                  npe_top
   mode   corner  setup (ps)  hold (ps)      mode   corner  setup (ps)  hold (ps)
   func   SS         +40.5       +41.5       func   SS         +83.9       +46.6
   func   TT        +319.1       +24.2       func   TT        +238.0       +25.3
   func   FF        +440.7       +13.8       func   FF        +320.3       +11.6
   shift  SS       +4746.6       +41.5       shift  SS       +4196.2       +46.6
   shift  TT       +4809.8       +24.2       shift  TT       +4414.4       +25.3
   shift  FF       +4840.7       +13.8       shift  FF       +4532.5       +11.6

   npe_tile  PASS  ir        drop/VDD 0.457 % (at most 1), drop/VSS 0.378 %
   npe_tile  PASS  goals     die_area_um2 11594 (at most 11600)
   npe_tile  PASS  clocks    slew/func/TT 25.73 ps (at most 60)
   npe_tile  OPEN  mutants   all 27 of 30 caught; control 13 of 20 caught (at least 70 %)
   SIGNOFF OPEN npe_tile (not signed off): 26 passed; open: mutants
   npe_top   PASS  ir        drop/VDD 1.308 % (at most 2), drop/VSS 1.253 %
   npe_top   PASS  goals     die_area_um2 1.8225e+05 (at most 1.823e+05), 2 updates per cycle, 0 dropped
   npe_top   PASS  clocks    slew/func/TT 44.09 ps (at most 60)
   npe_top   PASS  mutants   all 26 of 30; control 16 of 20 (1 other proved equivalent)
   npe_top   PASS  coverage  lines 705 of 705, branches 297 of 298
   SIGNOFF OPEN npe_top (not signed off): 28 passed; open: levels

Power on the workload at TT is 8.01 mW in each tile and 134.0 mW for the top
with its tiles and SRAM estimates (146.9 mW in run 10). The tile's control
mutants stay at 13 of 20: the bench's new checks fail on the faults they were
written for (commits 91b528e and f717afb), but none of the seven survivors
shows at the top's ports, and ``signoff/pending`` gives each one's reason. The
top's whole run is open only on ``levels``, which follows the tile.

The project's flat timing of both levels on the sign-off command's parasitics
(``make flat-timing``, 57,235 flops on ``clk``) now passes:

::

   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 40.5 (crossing 135.2),
   hold 11.6 (crossing 25.8), insertion 498.2, skew 91.7 ps

   mode   corner   insertion (ps)   skew (ps)   hold (ps)
   func   SS            498.2          91.7        +41.5
   func   FF            351.4          88.6        +11.6
   shift  SS            498.2          91.7        +50.2
   shift  FF            347.0          81.9        +14.8

.. list-table:: Before and after the closure (runs 09 and 10 against run 19)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Runs 09 and 10
     - Run 19
   * - Flat insertion, SS and FF (ps)
     - 581.1 and 386.9
     - 498.2 and 351.4
   * - Flat skew, SS and FF (ps)
     - 115.2 and 104.2
     - 91.7 and 88.6
   * - Hold at FF, tile and top (ps)
     - +12.0 and +6.8
     - +13.8 and +11.6
   * - Hold buffers, tile and top (share of cell area)
     - 4.74% and 2.06%
     - 4.84% and 4.66%
   * - SLVT share, tile and top
     - 0% and 0%
     - 1.34% and 1.63% of cells
   * - SRAM clock lead on the registers' mean at the top's clock tree stage, SS and FF (ps)
     - 94 to 105 and 52 to 68
     - 92 to 104 and 56 to 65 (no hold buffer on an SRAM net)

Every other project check passes too, and each fails on its bad input: the
SLVT and hold-buffer shares, the scan flush of the tile's 6 chains and the top's
52, the four-state reset run, the hand-off SDC (within 0.01 ps of the sign-off
SDC's port slacks at every corner and mode) and the top's Liberty (no port figure
beyond 10 ps at SS or FF). The whole ``make signoff`` took 100 minutes at 8
threads.

The skew now meets the limit with 8 ps to spare at SS and 11 ps at FF. Its floor on
this structure is the tile's own spread (about 19 ps) plus 0.145 of the
latency; less would need a shorter trunk or tile tree.
