====
Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV, 30 ps uncertainty, ideal clocks, scan flops and clock gates
in, as the placement step reports it. Runs 01 to 05 stop at placement, so
hold, overflow and DRC say "not run" there; runs 06 and 07 are whole sign-off
runs of the routed levels (so are 09, 10, 17, 19 and the release runs 20, 22 and 27, and run 29), whose figures are the sign-off command's. Rows marked ECO 1 are the ECO top of release 1.3, made by a script on release 1.2's routed top. Runs 32 and 33 are release 2.0, with spare cells at both levels; run 32's figures are the sign-off command's checks of setup, hold and clocks run alone on trial g, and run 33 is a whole release run. Runs 35 and 36 are release 2.1, the repaired RTL laid out anew; run 35 is a whole sign-off in a working build and run 36 the release run. Runs 11 to 16, 18 and 23 to 26 are judged on flat timing of both routed levels with OpenROAD's extraction, the measure that the top's clock balance uses. Commits are those of the RTL and flow that each run used. ``runs/signoff.csv`` holds the main figures of run 27 as the sign-off command wrote them (``make signoff SIGNOFF_ARGS=--record``); its ``record`` check compares later runs with them.

.. list-table::
   :header-rows: 1
   :widths: 6 10 10 12 10 10 8 10 8 16

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow, DRC
     - Cells
     - Area (um2)
   * - 01
     - npe_tile
     - c44d1d7
     - synthesis
     - -92 (estimate before repair)
     - 
     - not run
     - not run
     - 35,101
     - 5,188 (cells)
   * - 02
     - npe_tile
     - 7ce04e7
     - detailed placement
     - -28.5
     - -150.8
     - not run
     - not run
     - 36,587
     - 5,790 (cells), core 104.4 x 104.5 um
   * - 03
     - npe_top
     - 7ce04e7
     - detailed placement
     - +2.3
     - 0
     - not run
     - not run
     - 10,726 own
     - die 536.6 x 335.3 um
   * - 04
     - npe_tile
     - f3c8e48
     - detailed placement
     - +7.0
     - 0
     - not run
     - not run
     - 36,484
     - 5,902 (cells), core 105.6 x 105.8 um
   * - 05
     - npe_top
     - f3c8e48
     - detailed placement
     - +21.6
     - 0
     - not run
     - not run
     - 11,465 own
     - die 540.9 x 338.0 um
   * - 06
     - npe_tile
     - a346a0a
     - routed, whole sign-off (OPEN)
     - +41.3
     - 0
     - +10.9 ps at FF
     - 0 overflow, 0 router and 0 DRC violations
     - 40,173
     - 6,312 (cells), die 107.8 x 108.0 um
   * - 07
     - npe_top
     - a346a0a
     - routed, whole sign-off (FAIL: IR, one structure item)
     - +75.9
     - 0
     - +0.4 ps at FF
     - 0 overflow, 0 router and 0 DRC violations
     - 14,707 own
     - 1,879 (cells), die 540.9 x 338.0 um
   * - 08
     - npe_top
     - fdf0ab7
     - routed, sign-off timing, clocks, grid, IR and power only
     - +84.5
     - 0
     - +1.1 ps at FF
     - not run again
     - 
     - 1,915 (cells), IR drop 1.32%
   * - 09
     - npe_tile
     - f9c17bd (RTL frozen), 2ba621e (flow)
     - routed, whole sign-off (OPEN: control mutants)
     - +36.9
     - 0
     - +12.0 ps at FF
     - global-route overflow of 5 tracks on 5 gcell edges, then 0 router and 0 DRC violations
     - 41,038
     - 6,457 (cells), die 107.6 x 107.7 um
   * - 10
     - npe_top
     - f9c17bd (RTL frozen), 2ba621e (flow)
     - routed, whole sign-off (OPEN: levels)
     - +85.0
     - 0
     - +6.8 ps at FF
     - global-route overflow of 1 track on 1 gcell edge, then 0 router and 0 DRC violations
     - 15,637 own
     - 1,885 (cells), die 540.0 x 337.5 um, IR drop 1.34%
   * - 11
     - both
     - f9c17bd, f7cd1cc (flow)
     - routed, flat timing (SLVT clock cells, tile leaves at 40 ps)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 101.5 ps at SS, 90.2 at FF
   * - 12
     - npe_top
     - f9c17bd, f7cd1cc with the change, not committed
     - routed, flat timing (four buffers to every tile column)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 109.1 ps at SS, 77.9 at FF (dropped)
   * - 13
     - npe_top
     - f9c17bd, f7cd1cc with the change, not committed
     - routed, flat timing (SLVT register root and gate copies)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 108.7 ps at SS, 89.3 at FF (dropped)
   * - 14
     - npe_top
     - f9c17bd, f7cd1cc with the change, not committed
     - routed, flat timing (run 11's taps, run 13's register tree)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 110.6 ps at SS, 102.7 at FF (dropped)
   * - 15
     - npe_top
     - f9c17bd, f7cd1cc with the change, not committed
     - routed, flat timing (twice-width trunk rule)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 100.1 ps at SS, 85.2 at FF; the rule did not reach the layout (dropped)
   * - 16
     - npe_top
     - f9c17bd, 099689c (flow)
     - routed, flat timing (clock balance after routing)
     - 
     - 
     - not judged
     - not judged
     - 
     - flat skew 89.0 ps at SS, 84.8 at FF
   * - 17
     - both
     - f9c17bd, f7cd1cc (flow)
     - routed, whole sign-off from a clean checkout (FAIL: tile record; top slack, electrical, record)
     - tile +40.5, top not given
     - 0
     - tile +1.3 ps, top -0.2 ps at FF
     - 0 DRC violations
     - 
     - flat skew 111.5 ps at SS
   * - 18
     - both
     - f9c17bd, 9cc71fd (flow)
     - routed, sign-off slack and electrical checks, flat timing
     - tile +40.5, top +83.9
     - 0
     - tile +13.8 ps, top +11.6 ps at FF
     - not judged
     - 
     - flat skew 91.7 ps at SS, 88.6 at FF
   * - 19
     - npe_tile
     - f9c17bd (RTL), ffb01a9 (flow 9cc71fd)
     - routed, whole sign-off from a clean checkout (OPEN: control mutants)
     - +40.5
     - 0
     - +13.8 ps at FF
     - routing and DRC checks pass
     - 41,324
     - 6,460 (cells), die 107.6 x 107.7 um
   * - 19
     - npe_top
     - f9c17bd (RTL), ffb01a9 (flow 9cc71fd)
     - routed, whole sign-off from a clean checkout (OPEN: levels); flat skew 91.7 ps at SS, 88.6 at FF
     - +83.9
     - 0
     - +11.6 ps at FF
     - routing and DRC checks pass
     - 15,131 own
     - 1,898 (cells), die 540.0 x 337.5 um, IR drop 1.31%
   * - 20
     - npe_tile
     - f9c17bd (RTL), 0b7ea1d
     - release run: routed, whole sign-off from a clean checkout (OPEN: control mutants; release bars FAIL on them)
     - +40.5
     - 0
     - +13.8 ps at FF
     - routing and DRC checks pass
     - 41,324
     - 6,460 (cells), die 107.6 x 107.7 um
   * - 20
     - npe_top
     - f9c17bd (RTL), 0b7ea1d
     - release run: routed, whole sign-off from a clean checkout (OPEN: levels); flat skew 99.4 ps at SS, 81.2 at FF
     - +69.9
     - 0
     - +3.3 ps at FF
     - routing and DRC checks pass
     - 14,335 own
     - 1,855 (cells), die 540.0 x 337.5 um, IR drop 1.31%
   * - 21
     - npe_top
     - f9c17bd (RTL), e330099 (flow of 0b7ea1d)
     - routed from the clock tree stage on a copy of run 20's build, with the trunk trim measured on run 20's own tree; not adopted (flat skew 110.7 ps at SS after the clock balance, by OpenROAD's extraction)
     - not run
     - not run
     - not run
     - not run
     - 
     - 
   * - 22
     - npe_tile
     - f9c17bd (RTL), 7b9d521 (flow of 0b7ea1d)
     - release 1.1 run: routed, whole sign-off from a clean checkout with the tile's own testbench (PASS; release bars pass); layout identical to run 20
     - +40.5
     - 0
     - +13.8 ps at FF
     - routing and DRC checks pass
     - 41,324
     - 6,460 (cells), die 107.6 x 107.7 um, IR drop 0.53%
   * - 22
     - npe_top
     - f9c17bd (RTL), 7b9d521 (flow of 0b7ea1d)
     - release 1.1 run: routed, whole sign-off from a clean checkout (PASS; release bars pass); flat skew 99.4 ps at SS, 81.2 at FF; layout identical to run 20
     - +69.9
     - 0
     - +3.3 ps at FF
     - routing and DRC checks pass
     - 14,335 own
     - 1,855 (cells), die 540.0 x 337.5 um, IR drop 1.84%
   * - 23
     - both
     - f9c17bd (RTL), 263d1e7
     - routed, with the trunk from a buffer beside the pin in 110 um reaches and the tile tree of four buffer sizes; flat skew 98.4 ps at SS and 76.8 at FF before the clock balance, 92.2 and 77.6 after it (pads and root cells only), insertion 508.3 ps at SS, by OpenROAD's extraction
     - not run
     - not run
     - not run
     - not run
     - 
     - 
   * - 24
     - npe_top
     - f9c17bd (RTL), 263d1e7 with a trunk rule of double width
     - trial layout only: the router wrote every trunk segment at the default width (``TAPER``), and the far tile's pin saw its clock 4 to 9 ps later; dropped
     - not run
     - not run
     - not run
     - not run
     - 
     - 
   * - 25
     - npe_top
     - f9c17bd (RTL), 263d1e7 with 200 um register tree reaches
     - routed: the register tree 378 ps deep at the tree stage against 422, but two root delays held it back, and flat skew came to 100.3 ps at SS before the clock balance and 99.3 after it; dropped
     - not run
     - not run
     - not run
     - not run
     - 
     - 
   * - 26
     - npe_top
     - f9c17bd (RTL), df49e67 (flow of 583ab8f)
     - routed on run 23's tile, with the clock balance over every clock cell of the top and a 10 ps routed hold margin: flat skew 86.3 ps at SS and 78.8 at FF on the final layout, as foretold, and a second pass finds no swap; sign-off's slack, electrical and clock checks pass (setup +62.0 ps at SS, hold +15.1 ps at FF; tile +38.7 and +12.1)
     - +62.0
     - 0
     - +15.1 ps at FF
     - not run
     - 
     - hold buffers 4.77% of cell area
   * - 27
     - npe_tile
     - f9c17bd (RTL), df49e67
     - release 1.2 run: routed, whole sign-off from a clean checkout (PASS; release bars pass); tile tree of four buffer sizes
     - +38.7
     - 0
     - +12.1 ps at FF
     - routing and DRC checks pass
     - 40,181
     - 6,335 (cells), die 107.6 x 107.7 um, IR drop 0.31%
   * - 27
     - npe_top
     - f9c17bd (RTL), df49e67
     - release 1.2 run: routed, whole sign-off from a clean checkout (PASS; release bars pass); flat skew 86.3 ps at SS, 78.8 at FF; layout as run 26
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,361 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 28
     - npe_top (ECO 1)
     - f9c17bd (RTL) with ECO 1's patch, 8ec585d
     - ECO 1 on a copy of run 27's routed top: 60 cells added, 124 nets rerouted, no start cell moved; whole sign-off of the ECO top passes every check but ``record`` (no row yet); the Liberty check fails at ``det_tap_pattern[9]`` (1,108.7 ps late clock to output in the model against 762.9 flat at SS), fixed in 0a70ec2
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,421 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 29
     - npe_tile
     - f9c17bd (RTL), 0a70ec2
     - first release 1.3 run, stopped: release 1.2's tile rebuilt from a clean checkout to run 27's files; whole sign-off PASS
     - +38.7
     - 0
     - +12.1 ps at FF
     - routing and DRC checks pass
     - 40,181
     - 6,335 (cells), die 107.6 x 107.7 um, IR drop 0.31%
   * - 29
     - npe_top
     - f9c17bd (RTL), 0a70ec2
     - first release 1.3 run, stopped: release 1.2's top rebuilt to run 27's files (the GDS equal but for its header dates); whole sign-off PASS, project checks pass
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,361 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 29
     - npe_top (ECO 1)
     - f9c17bd (RTL) with ECO 1's patch, 0a70ec2
     - first release 1.3 run, stopped: ECO 1 on the rebuilt top, 60 cells added, 124 nets rerouted, no start cell moved or removed; whole sign-off PASS with the ``frozen`` check and the ECO's goals; flat timing, shares, scan flush and reset run pass; then the checks' nested makes built the top again over the ECO's layout, and the run was stopped (fixed in 1020a72)
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,421 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 30
     - all three
     - f9c17bd (RTL) with ECO 1's patch for the ECO top, 7624a59
     - second release 1.3 run, from a clean checkout, ended unfinished by the session's stop: tile, release 1.2's top and ECO top each SIGNOFF PASS (27, 29 and 30 passed), release 1.2's project checks pass; the ECO top's project checks, the hand-off and the release bars did not run
     - +62.0 (top and ECO top)
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,421 own (ECO top)
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 31
     - npe_tile
     - f9c17bd (RTL), 4e0f757
     - release 1.3 run: release 1.2's tile rebuilt from a clean checkout to run 27's files; whole sign-off PASS (27 passed); release bars pass (28 passed)
     - +38.7
     - 0
     - +12.1 ps at FF
     - routing and DRC checks pass
     - 40,181
     - 6,335 (cells), die 107.6 x 107.7 um, IR drop 0.31%
   * - 31
     - npe_top
     - f9c17bd (RTL), 4e0f757
     - release 1.3 run: release 1.2's top rebuilt to run 27's files (the GDS equal but for its header dates); whole sign-off PASS (29 passed), project checks pass
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,361 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 31
     - npe_top (ECO 1)
     - f9c17bd (RTL) with ECO 1's patch, 4e0f757
     - release 1.3 run: ECO 1 on the rebuilt top, 60 cells added, 124 nets rerouted, no start cell moved or removed; whole sign-off PASS (30 passed) with the ``frozen`` check and the ECO's goals; project checks pass, the idle-value checks included; release bars pass (31 passed)
     - +62.0
     - 0
     - +15.1 ps at FF
     - routing and DRC checks pass
     - 15,421 own
     - die 540.0 x 337.5 um, IR drop 1.75%
   * - 32
     - npe_tile
     - e5b2f12 (RTL), 6839812
     - development of release 2.0 in the working build (trials a to g): spare cells, the tile's clock balance after routing (47.9 to 46.7 ps of own spread at SS), pins from release 1.3's list; sign-off setup, hold, clocks, structure and equivalence pass on trial g
     - +36.2
     - 0
     - +10.2 ps at FF
     - 0 DRC in the flow
     - 40,062 and 648 spares
     - 6,329.5 (cells), die 107.6 x 107.7 um
   * - 32
     - npe_top
     - e5b2f12 (RTL), 6839812
     - development of release 2.0 (trials a to g, ``runs/12_release_2_0.rst``): spare plans, field groups, the balance's least gain of 0.1 ps, pins from release 1.3's list, the scan delay line through any number of buffers; trial g: balance 94.4 to 87.8 ps, flat skew 87.8 and 83.5 ps at SS and FF, flat setup +36.2 ps and hold +10.2 ps
     - +42.9
     - 0
     - +13.6 ps at FF
     - 0 DRC in the flow
     - 15,387 own and 766 spares
     - 1,881.0 (own cells), die 540.0 x 337.5 um
   * - 33
     - npe_tile, npe_top
     - e5b2f12 (RTL), 6839812
     - first release run of 2.0, clean checkout: both levels SIGNOFF PASS (27 and 29 passed), flat timing as trial g; the Liberty check failed at ``det_tap_pattern[9]`` (late clock to output 391.4 ps longer in the SS model than flat, a port-to-port path through its buffer), fixed in 5d8578c; stopped before its last checks
     - tile +36.2, top +42.9
     - 0
     - +10.2 and +13.6 ps at FF
     - routing and DRC checks pass
     - 40,062 and 15,387 own, with 648 and 766 spares
     - IR drop 0.35% and 1.77%
   * - 34
     - npe_tile
     - e5b2f12 (RTL), 5d8578c
     - release 2.0 run, clean checkout and empty build folder: whole sign-off PASS (27 passed); release bars SIGNOFF PASS, 28 passed (8.0 min)
     - +36.2
     - 0
     - +10.2 ps at FF
     - routing and DRC checks pass
     - 40,062 and 648 spares
     - 6,329.5 (own cells), die 107.6 x 107.7 um, IR drop 0.35%
   * - 34
     - npe_top
     - e5b2f12 (RTL), 5d8578c
     - release 2.0 run: whole sign-off PASS (29 passed); flat skew 85.0 and 80.0 ps at SS and FF, setup +36.2 ps, hold +10.2 ps flat; every project check passes; release bars SIGNOFF PASS, 30 passed (29.0 min)
     - +58.5
     - 0
     - +12.7 ps at FF
     - routing and DRC checks pass
     - 15,367 own and 766 spares
     - 1,882.2 (own cells), die 540.0 x 337.5 um, IR drop 1.77%
   * - 35
     - npe_tile
     - 1482cdd (RTL), 1482cdd
     - release 2.1 development in a working build: routed, whole sign-off PASS (27 passed); netlist and layout equal to release 2.0's
     - +36.2
     - 0
     - +10.2 ps at FF
     - routing and DRC checks pass
     - 40,062 and 648 spares
     - 6,329.5 (own cells), die 107.6 x 107.7 um, IR drop 0.35%
   * - 35
     - npe_top
     - 1482cdd (RTL), 1482cdd
     - release 2.1 development: routed from the repaired RTL, balance 102.9 to 83.4 ps with 23 swaps; whole sign-off 28 passed and the record check failed (figures compared with release 2.0's, without ``--record``)
     - +40.2
     - 0
     - +12.7 ps at FF
     - routing and DRC checks pass
     - 15,113 own and 766 spares
     - 1,866.3 (own cells), die 540.0 x 337.5 um, IR drop 1.78%
   * - 36
     - npe_tile
     - 1482cdd (RTL), d985a02
     - release 2.1 run, clean checkout and empty build folder: whole sign-off PASS (26 passed, record written); release bars SIGNOFF PASS, 27 passed (15.1 min); layout equal to run 35's
     - +36.2
     - 0
     - +10.2 ps at FF
     - routing and DRC checks pass
     - 40,062 and 648 spares
     - 6,329.5 (own cells), die 107.6 x 107.7 um, IR drop 0.35%
   * - 36
     - npe_top
     - 1482cdd (RTL), d985a02
     - release 2.1 run: whole sign-off PASS (28 passed, record written); flat skew 83.3 and 83.5 ps at SS and FF, setup +36.2 ps, hold +10.2 ps flat; every project check but the Liberty check passes (SS hold at ``ring_in_data[0]`` 15.0 ps pessimistic, in ``signoff/pending``); release bars not ended when the session landed; layout equal to run 35's
     - +40.2
     - 0
     - +12.7 ps at FF
     - routing and DRC checks pass
     - 15,113 own and 766 spares
     - 1,866.3 (own cells), die 540.0 x 337.5 um, IR drop 1.78%
   * - 37
     - npe_tile
     - 1482cdd (RTL), 93ebd6a
     - release 2.1 run with views that time a gate's inputs that carry one signal one by one, clean checkout and empty build folder: whole sign-off PASS (26 passed, record written); release bars SIGNOFF PASS, 27 passed (16.9 min); layout equal to run 36's, views' clock minimum period 963.9 ps (965.2)
     - +36.2
     - 0
     - +10.2 ps at FF
     - routing and DRC checks pass
     - 40,062 and 648 spares
     - 6,329.5 (own cells), die 107.6 x 107.7 um, IR drop 0.35%
   * - 37
     - npe_top
     - 1482cdd (RTL), 93ebd6a
     - release 2.1 run: whole sign-off PASS (28 passed, record written); every project check passes, the Liberty check with every port figure within 1.0 ps of flat timing (run 36: 15.0 ps at ``ring_in_data[0]``); flat skew 83.3 and 83.5 ps, setup +36.2 ps, hold +10.2 ps flat; release bars SIGNOFF PASS, 29 passed (63.5 min); layout equal to run 36's
     - +40.2
     - 0
     - +12.7 ps at FF
     - routing and DRC checks pass
     - 15,113 own and 766 spares
     - 1,866.3 (own cells), die 540.0 x 337.5 um, IR drop 1.78%

Records
=======

* ``01_first_synthesis.rst``: cell counts, sizing of ``ORDER`` and the scan chains (runs 01 to 03).
* ``02_first_placement.rst``: the first placed timing at both levels and its diagnosis (runs 02, 03).
* ``03_rtl_timing.rst``: the RTL fixes and the placed result (runs 04, 05).
* ``04_tile_routed_signoff.rst``: the tile's clock tree, routing and whole sign-off run (run 06).
* ``05_top_routed_signoff.rst``: the top's clock trunk, SRAM taps, routing and whole sign-off run (run 07).
* ``06_reset_register_trunk_freeze.rst``: the tile's reset register, the rebuilt trunk, both levels' whole sign-off runs on the frozen RTL and the flat timing (runs 09 and 10).
* ``07_clock_closure.rst``: the attempts on flat clock skew, the clock balance after routing, and the whole sign-off from a clean checkout (runs 11 to 19).
* ``08_release.rst``: the timing views on sign-off's parasitics, and the release run of 1.0 with its verdicts and hand-off checksums (run 20), and a second pass of the top's trunk trim (run 21).
* ``09_release_1_1.rst``: the tile's own testbench, and the release run of 1.1 with both levels signed off, its figures against release 1.0 and the hand-off checksums (run 22).
* ``10_release_1_2.rst``: the clock budget of release 1.1, the attempts on a clock with margin, the review of the new clock plan, and the release run of 1.2 with its figures against release 1.1 and the hand-off checksums (runs 23 to 27).
* ``11_release_1_3.rst``: ECO 1 (a quiet tap bus) on release 1.2's routed top, its review, the ECO script's steps and figures, the trial, the first release run of 1.3, stopped, the fix, a second release run that the session's end cut short, the probes of the new code, and the release run of 1.3 with its figures against release 1.2 and the hand-off checksums (runs 28 to 31).
* ``12_release_2_0.rst``: release 2.0, ECO 1 folded into the RTL and spare cells at both levels: the fold, the spare plan and its counts, the development trials, the review, the tests and arguments for the mutation survivors, and the release run with its figures against release 1.3 and the hand-off checksums (runs 32 to 34).
* ``13_release_2_1.rst``: release 2.1, three RTL repairs (reset synchronizers, full parking, assertions in scan shift) with their bench cases, the hold-buffer count and record, the top's floorplan check, the working-build layout and sign-off, and the release run with its figures against release 2.0 and the hand-off checksums (runs 35 and 36).
* ``14_release_2_1_views.rst``: release 2.1's second release run, with both levels' views timing a gate's inputs that carry one signal one by one as the sign-off timer does: the cause of run 36's Liberty miss, the passing check, the hand-off checksums (run 37).

Flat timing of both levels
==========================

``make flat-timing`` on the routed netlists and extracted parasitics of runs 06
and 07 (each tile copy with its own parasitics, 5% derate early and late, no
credit for common path), 57,227 flops on ``clk``:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          41.3      95.1       1.4       1.4      591.1     121.6   57227
   func   FF         304.8     489.1       0.9       0.9      381.9      96.1   57227
   shift  SS        4227.4    9127.7      40.9      53.3      591.1     119.4   57227
   shift  FF        4552.6    9509.5      12.3      23.7      375.2      84.8   57227
     miss: func SS: clk skew 121.6 ps above 100
     miss: shift SS: clk skew 119.4 ps above 100

Insertion stays inside 600 ps, with 9 ps to spare, and setup and hold hold
across the tile boundary. The skew misses the 100 ps limit at SS by about
22 ps. By an estimate from the stage reports, about 31 ps of it lie among the top's
registers (25 ps budgeted), about 33 ps inside the tiles (20 budgeted) and about
53 ps come from the derate on 590 ps of insertion (45 budgeted). Less insertion
is the lever: each 50 ps less frees 5 ps of derate, and the tile's 216 ps is the
largest part.

The same check on the tile of run 06 and the top of run 08, whose denser power
mesh (record 05) shares M7 and M8 with the clock trunk:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          41.3      89.4       5.7       5.7      615.9     127.5   57227
   func   FF         312.0     515.1       1.1       3.4      381.9      85.3   57227
   shift  SS        4199.5    9098.6      23.1      34.9      615.9     125.4   57227
   shift  FF        4533.8    9526.6       8.3      22.1      380.7      80.0   57227
     miss: func SS: clk insertion 615.9 ps above 600
     miss: func SS: clk skew 127.5 ps above 100

The IR fix cost 25 ps of insertion at SS and pushed it over the limit: the top's
own registers went from 535 to 552 ps of mean latency. The next run has to
bring the trunk back, and the tile's insertion down, together with the mesh.
