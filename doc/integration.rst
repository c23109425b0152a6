=============================
Wroxham-NPE integration notes
=============================

Wroxham-NPE is a hardened macro of the read-channel SoC, and the SoC places one
instance per actuator. Each instance takes the detector's samples and decided
bits on its west edge, returns predictor taps on the same edge, and is
configured over a ring that runs through both instances on the south edge.
These notes give the chip team what it needs to place, clock, reset, test and
power the two instances. The ports and registers are specified in the
*Wroxham-NPE interface specification* and the design in the *Wroxham-NPE
specification*.

Release 2.1 of the block comes from run 36, a clean checkout of commit
d985a02 with an empty build folder, and both levels are signed off. It has
release 1.3's ports, pins, pin order and outlines and release 2.0's spare cells
for later changes in metal alone (see Metal-only changes), with the reset
synchronizers, the full parking and the assertions in scan shift repaired in
the RTL. Every figure below names its run; those of run 36 describe release
2.1. Where a figure still names run 27 (release 1.2), run 31 (release 1.3) or
run 34 (release 2.0), it was not taken again for release 2.1, and the release
record (``runs/13_release_2_1.rst``) gives the run 36 figure beside release
2.0's where one exists. Figures that rest on the SRAM models, which have a typical
view only, are estimates.

Hand-off views
==============

``make handoff`` gathers the views of release 2.1 into ``build/handoff`` and
writes ``SHA256SUMS``. Both abstracts have every pin of release 1.3's, in the
same place (``make lef-pins`` against the pin lists in ``runs/release_1_3``).
The tile's own views come along for reference and for flat timing. The SoC
needs only those of the top.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``npe_top.gds``
     - Full layout of the top with the eight tiles merged. The ten SRAMs stay abstract, since the kit has no layout for them.
   * - ``npe_top.lef``
     - Abstract of the top: pins, and obstructions on every layer up to M9 over the whole die
   * - ``npe_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each written from the routed top in a session with that one corner loaded
   * - ``npe_top.v``
     - Netlist of the top with the scan chains stitched, the tiles as instances of ``npe_tile``
   * - ``npe_top_ss.spef`` and the other corners
     - Extracted parasitics of the top. The files of the three corners are the same, since one set of RC rules serves every corner.
   * - ``npe_top_ss.func.sdc``, ``npe_top_ss.shift.sdc`` and the other corners
     - Constraints of the routed top for each mode and corner, with the port budgets as plain numbers (see Hand-off constraints)
   * - ``npe_tile.v``, ``npe_tile_ss.spef`` and the other corners
     - Netlist and parasitics of the tile, for flat timing of both levels
   * - ``npe_tile.gds``, ``npe_tile.lef``, ``npe_tile_ss.lib`` and the other corners
     - The tile's own layout, abstract and timing models, for reference

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Pin
     - Frequency
     - Use
   * - ``clk``
     - 1.0 GHz
     - South-east corner, next to the read-channel PLL. Clocks everything but the ring node.
   * - ``ring_clk``
     - 50 MHz
     - South edge, asynchronous to ``clk``. Clocks the ring node and its registers.

In scan shift both clocks run at 100 MHz. Both clocks must run while either
reset is asserted. Outside the resets either clock may stop cleanly and start
again. The block resumes where it stopped, and a transfer between the clocks
waits for the stopped clock.

The port budgets of the block count from the mean clock arrival at its
registers, not from the clock pin. The mean is taken over the rising-edge
registers of the top level on that clock, each midway between its early and
late arrival with the 5% derate, on the built tree. The tiles, the SRAMs and
the clock gates are left out. The figures below are the sign-off command's, on
its own extraction of the routed top (run 36, commit d985a02; release 2.0's
were 467.0, 363.1 and 307.5 ps for ``clk``, and 177.6, 137.2 and 115.0 ps for
``ring_clk``).

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 467.5
     - 361.9
     - 304.4
   * - ``ring_clk``
     - 188.7
     - 144.9
     - 121.1

The detector must be clocked so that its own registers see ``clk`` at that
same mean arrival, at every corner. In other words, the SoC's tree balances
the ``clk`` pin of each instance as a sink whose insertion delay is the
figure above, against the detector's registers. The ``det_`` budgets assume no
offset between the two. An offset of ``d`` either way takes ``d`` from the
setup margin of one direction and from the hold margin of the other. The 105
registers on the ``det_`` paths lie within 5.1 ps of the mean at SS and within
6.9 ps at FF (sign-off timing of run 34), so the mean is a fair stand-in for
each of them.

Across both levels every flop sees at most 510.6 ps of insertion delay at SS
and 355.8 ps at FF, and the skew over all flops is 83.3 ps at SS and 83.5 ps at
FF in the functional mode, 82.9 and 80.5 ps in shift (flat timing of run 36,
commit d985a02; release 2.0 had 512.3 and 353.9 ps of insertion and 85.0 and
80.0 ps of skew). Both meet the limits of 600 ps and 100 ps. The skew also
meets the aim of 90 ps, with 6.5 ps to spare.

Detector interface timing
=========================

The ``det_`` ports are on the west edge. The inputs have 400 ps of input delay
and the outputs 450 ps of output delay, both counted from the mean arrival
above, and the minimum delay for hold is 0 ps on both. The block was timed with a BUFx2 driving each
input and 5 fF on each output, with 30 ps of setup and 10 ps of hold
uncertainty and 5% derate early and late.

For example, at SS a detector register launches a sample at its own clock
edge, 467.0 ps after the edge at the ``clk`` pin, and the sample may reach the
``det_smp_data`` pins up to 400 ps after that. In the other direction a tap
leaves a block register at about the same arrival and reaches the ``det_tap``
pins within 1000 - 450 - 30 = 520 ps, which leaves 450 ps for the SoC's wiring
and the detector's setup.

There is no back-pressure on any port: the detector must take every
``det_tap`` output and ``det_head_busy`` change in the cycle in which it is
offered.

A lane's ``det_tap_pattern`` and ``det_tap_coef`` read 0 in every cycle in
which its ``det_tap_valid`` is 0, from cycle ``q + 3`` of a main reset on
(``q`` being the first cycle with ``rst_n`` low), so the detector may check the
idle value. ``det_tap_pattern[9]`` equals ``det_tap_valid[1]``, so the Liberty
views carry a clock-to-output arc for it; ``det_tap_pattern[4]`` is 0 in every
cycle. The output slacks below are the sign-off command's (port slacks of runs
27, 31, 34 and 36):

.. list-table:: ``det_tap`` output slacks, releases 1.2 to 2.1 (ps)
   :header-rows: 1
   :widths: 26 14 15 15 15 15

   * - Port
     - Check
     - Release 1.2
     - Release 1.3
     - Release 2.0
     - Release 2.1
   * - ``det_tap_valid[0]``
     - setup at SS
     - +226.6
     - +198.9
     - +199.5
     - +219.7
   * - ``det_tap_valid[1]``
     - setup at SS
     - +251.2
     - +240.8
     - +205.5
     - +226.3
   * - ``det_tap_pattern[9]``
     - setup at SS
     - constant
     - +257.7
     - +206.0
     - +222.5
   * - ``det_tap_coef``, worst bit
     - setup at SS
     - +255.8
     - +255.1
     - +257.4
     - +273.8
   * - ``det_tap_pattern``, worst bit
     - hold at FF
     - +66.5
     - +66.6
     - +61.5
     - +69.8
   * - ``det_tap_pattern[9]``
     - hold at FF
     - constant
     - +96.7
     - +124.5
     - +116.1
   * - ``det_tap_valid``, worst bit
     - hold at FF
     - +98.3
     - +101.8
     - +123.6
     - +117.2

In release 1.3 ``det_tap_valid[0]`` lost 27.7 ps because its register's
inverter also drives the clock-gate enable of the lane's last station, about
20 um away. In run 33, before ``det_tap_pattern[9]``'s buffer took the net ahead of
``det_tap_valid[1]``'s port buffer, that port had +170.8 ps of setup at SS.

Hand-off constraints
--------------------

The sign-off SDC in ``constraints/`` finds the register nearest the mean
arrival on the built tree and sets every port budget against that register's
arrival. It does so with a helper of the sign-off command, which the SoC does
not have. The hand-off SDCs are written instead by
``flow/npe_top/handoff_sdc.tcl``, one for each mode and corner: it reads the
sign-off SDC on the routed top with its extracted parasitics and the tile
views of that corner, and writes every budget as a delay from the clock edge at
the pin. An input's delay is its budget plus the reference register's arrival,
and an output's is its budget less that arrival, late for ``-max`` and early
for ``-min``. The header of each file names the reference register and its
arrivals. The files contain no ``source`` and read in a plain OpenSTA session.

``make handoff`` accepts a hand-off SDC only if its port slacks match those of
the sign-off SDC within 1 ps on the same netlist and parasitics
(``flow/check_handoff_sdc.py``). The sign-off SDC is read in OpenROAD with the
abstracts of the tiles and SRAMs, as sign-off reads it, and the hand-off SDC in
a plain OpenSTA session. In run 36 (as in runs 27 and 34) all six files matched to
within 0.01 ps at every port, and the comparison was seen to fail on a copy with one ``det_``
input 2 ps late (``make handoff-sdc-bad``). The functional
files take these reference registers:

.. list-table:: Reference registers of the functional hand-off SDCs, run 36 (ps)
   :header-rows: 1
   :widths: 10 14 46 15 15

   * - Corner
     - Clock
     - Register
     - Early arrival
     - Late arrival
   * - SS
     - ``clk``
     - ``u_feeder.g_bank[0].u_buffer_reg.q[30]$_DFF_P_``
     - 433.98
     - 501.08
   * - SS
     - ``ring_clk``
     - ``u_ring.u_status_receiver.data_out[17]$_DFF_P_``
     - 173.64
     - 203.82
   * - TT
     - ``clk``
     - ``u_feeder.g_table[7].u_entry_reg.q[4]$_DFF_P_``
     - 336.90
     - 386.86
   * - TT
     - ``ring_clk``
     - ``u_ring.u_config_sender.data_held[13]$_DFF_P_``
     - 134.10
     - 155.75
   * - FF
     - ``clk``
     - ``u_dispatch.g_station[0].g_onward.u_data_reg.q[42]$_DFF_P_``
     - 283.90
     - 324.85
   * - FF
     - ``ring_clk``
     - ``u_ring.u_status_receiver.data_out[76]$_DFF_P_``
     - 112.31
     - 129.91

The shift-mode files name their own registers, whose midway arrivals lie within
4 ps of these.

The hand-off parasitics, the Liberty views and these arrivals come from an
extraction of the routed layout that counts the resistance of the vias, as the
sign-off command's extraction does. In run 27 the hand-off parasitics and the
sign-off command's were the same line for line at both levels, the date line
aside. Each reference register above therefore sits on the mean arrival given
under Clocks, midway between its early and late arrival, to within 0.05 ps at
every corner (467.53 ps for ``clk`` at SS in run 36). The spare flops are registers of the top on the same tree, so they count in the mean and may be the reference. It is also the register that the
sign-off command picks, so a hand-off SDC carries the same numbers as the
sign-off SDC. Up to run 19 (commit ffb01a9) the hand-off
parasitics and views came from the layout tool's own extraction, which gave
the same parasitics with and without via resistance and read the clock tree
about 6 ps earlier at SS.

Liberty views
-------------

Each view is an extracted timing model written with one corner loaded, from
the constraints of the functional mode without their driving cells. Its setup
and hold arcs at the inputs already carry the block's 5% derate. Its
clock-to-output arcs are nominal, with the early value in the arc marked by
``sdf_cond``, and take the SoC's own cell derate like those of any cell. The
clock pins also have ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs
(298.8 and 439.0 ps for a rising ``clk`` at SS with no input transition, 204.4
and 312.4 ps at FF, run 27). These are not the mean arrival at the registers. A
SoC tree that balanced on the late arc would clock the detector about 22 ps
early against the ``det_`` reference at SS and about 14 ps late at FF, so it
must balance on the mean arrival instead.

``make liberty-check`` compares the SS and FF views with flat timing of the
routed netlists and parasitics that they were written from, which are the
parasitics that sign-off reads, at every ``det_`` and ring port: setup and hold
at the inputs, the late and early clock to output at the outputs. Both sessions
use ideal input transitions, 5 fF of load and the 5% derate, and no
uncertainty. A view passes where every figure lies within 10 ps of flat timing.
The views time the inputs of a gate that carry one signal one by one, as the
sign-off timer does. The layout tool by default times such inputs as switching
together, which gave gate ``_13284_`` (an AO32 whose A2 and A3 share a net, on
the way from ``ring_in_data[0]`` to the ring node's ``command[0]``) 22.8 ps in
its falling arc at SS where the sign-off timer gives 37.1 ps. The views of run
36, written with that default, failed the check at one figure: the SS view asked
27.5 ps of hold at ``ring_in_data[0]``, where flat timing needs 12.6 ps. Written
so by run 37 from the same layouts, the SS view asks 12.57 ps there, and every
figure of both views lies within 1.0 ps of flat timing (SS: setup -0.2, hold
+0.1, late and early clock to output +1.0 and -0.9 ps; FF: +0.1, -0.1, +0.6 and
-0.3 ps); the tile's views changed only in the minimum period of their clock
pin (963.9 ps for 965.2 ps at SS). The layout stages keep the layout tool's reading, so
the block's own hold repair saw the faster arc. Neither the sign-off command nor
these views count it: a SoC that wants that reading adds up to 15 ps of hold at
``ring_in_data[0]``. In run 34 both views passed, every figure within 8.0 ps at
SS and 4.9 ps at FF. In run 27 both views passed:

.. list-table:: Liberty views less flat timing, largest difference (ps)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Corner
     - Input setup
     - Input hold
     - Late clock to output
     - Early clock to output
   * - SS
     - +8.7 (``ring_in_data[5]``)
     - +5.9 (``ring_in_frame``)
     - -2.6 (``det_head_busy``)
     - -0.9 (``det_tap_pattern[3]``)
   * - FF
     - +4.5 (``ring_in_data[5]``)
     - +2.6 (``ring_in_frame``)
     - -1.0 (``det_head_busy``)
     - -0.4 (``det_head_busy``)

A positive difference in setup, hold or late clock to output is a pessimistic
view, and so is a negative one in early clock to output. No figure of either
view was more than 2.6 ps optimistic, and that one is the late clock to output
of ``det_head_busy`` at SS. The check was seen to fail on a copy of
the SS view whose setup at ``det_smp_valid`` was 20 ps shorter (``make
liberty-check-bad``).

Against sign-off's parasitics of run 19's layouts, the views written then from
the layout tool's extraction missed this check at 34 port figures. The SS view
was up to 21.9 ps pessimistic in setup, 13.3 ps short in hold and 13.6 ps short
in late clock to output.

Resets
======

Both resets are active low and asynchronous to both clocks. Each passes a
two-flop synchronizer inside the block, and all logic resets synchronously.
Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Pin
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``ring_clk`` cycles (60 ns)
     - Clears the main domain: the parked samples, the tiles' factors, the counters, the current head and the saved-head record. The ring registers keep their values and are sent to the main domain again after the reset.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (60 ns)
     - Clears the ring registers and discards a frame in progress. The main domain keeps its configuration and its traffic.

At the ports, counted in cycles of the reset's own clock from ``q``, the first
cycle with the pin low, to ``r``, the first cycle with it high again:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Cycles
     - Ports
   * - ``rst_n``
     - ``q`` to ``r + 1``
     - A ``det_`` transfer has no effect and is not counted
   * - ``rst_n``
     - ``q`` to ``q + 1``
     - The outputs still show operation from before the reset
   * - ``rst_n``
     - ``q + 2`` to ``r + 1``
     - ``det_head_busy`` is 1. The ring keeps passing frames.
   * - ``rst_n``
     - ``q + 3`` to ``r + 1``
     - ``det_tap_valid`` and every tap field are 0. An update due in ``q + 2`` still leaves.
   * - ``rst_n``
     - From ``r + 2``
     - ``det_`` transfers are taken. Each stream starts again with a marked pair (``det_smp_first``, ``det_dec_first``).
   * - ``ring_rst_n``
     - To ``q + 1``
     - A byte on ``ring_in`` leaves on ``ring_out`` in the next cycle
   * - ``ring_rst_n``
     - ``q + 2`` to ``r + 1``
     - ``ring_in`` is ignored
   * - ``ring_rst_n``
     - ``q + 3`` to ``r + 2``
     - ``ring_out_data`` and ``ring_out_frame`` are 0, which breaks the chain to the next instance
   * - ``ring_rst_n``
     - From ``r + 2``
     - A byte on ``ring_in`` leaves on ``ring_out`` in the next cycle

After power-up both resets are held for at least their minimum length with both
clocks running. They may end in either order: the testbench starts every run
with both resets at lengths of three to six ring cycles. Configuration is
written once both have ended, with CONTROL last, as the programming sequence of
the interface specification gives it. Either reset may also be asserted alone
at any time. After ``rst_n`` alone no software action is needed. After
``ring_rst_n`` alone, software writes every configuration register again,
CONTROL last. In ``scan_mode`` both synchronized resets are held inactive.

Configuration ring
==================

The ring is a daisy chain of 8-bit stages through the two instances, clocked by
``ring_clk`` at 50 MHz.

.. code-block:: text

   ring master -> ring_in (instance 0) ring_out -> ring_in (instance 1) ring_out -> ring master

A frame is four bytes in consecutive ring cycles, with ``ring_in_frame`` high
during byte 0: a hop count, ``{write, address[6:0]}`` and two data bytes, low
byte first. Each instance passes every byte on one ring cycle later and
decrements the hop count in byte 0 of a frame, and the instance that receives
hop count 0 executes the frame. A frame with hop count 0 therefore addresses the
first instance in the chain and one with hop count 1 the second, so the
identical instances need no strap. The master sees its frame again two ring
cycles later with the hop count lowered by two, and a read returns its data in
bytes 2 and 3. Frames may follow each other without a gap.

The ring pins are on the south edge, with half the ring period (10 ns) of input
and output delay from the mean ``ring_clk`` arrival above. The connection from
one instance to the next is a plain register-to-register path on ``ring_clk``,
so the SoC keeps the ``ring_clk`` skew between the two instances and the master
small against 10 ns.

Scan
====

Scan is muxed-D full scan on every flop except the first stages of the
synchronizers. ``scan_mode`` is held at 1 throughout test and at 0 in
functional operation, where ``scan_en`` is also 0. ``scan_en`` at 1 selects
shift, at up to 100 MHz on both clocks, and every scan port has half the shift
period (5 ns) of input and output delay. The chains of the tiles and of the top
run straight between top ports, and no chain mixes the two clocks.

.. list-table:: Scan chains (run 27)
   :header-rows: 1
   :widths: 30 30 15 25

   * - ``scan_in`` and ``scan_out`` bits
     - Chains
     - Clock
     - Flops in each chain
   * - ``[6i +: 6]`` for tile ``i`` (0 to 7)
     - Six chains of ``u_tile<i>``
     - ``clk``
     - 1,150 (five), 1,148 (the last)
   * - ``[48 +: 3]``
     - Main domain of the top
     - ``clk``
     - 683, 683, 681
   * - ``[51]``
     - Ring domain of the top
     - ``ring_clk``
     - 225

The ASAP7 scan flop has only an inverted output, and a chain passes its data
inverted where it holds an odd number of inversions. The tile chains come out
true and the four chains of the top inverted (``make scan-flush-top``).

Power
=====

The block has one supply, VDD, and its ground VSS, both on M9 straps that run
north to south over the whole die. The figures below come from the sustained
workload of the testbench, two updates per cycle, at TT (0.7 V). The top's own
cells and the SRAMs are counted over the steady window of the top's workload run
(2792.5 to 4840.5 ns), and each tile with the figure of its own run.

.. list-table:: Workload power at TT (run 36; release 2.0's in brackets, run 34)
   :header-rows: 1
   :widths: 45 20 35

   * - Part
     - Power (mW)
     - Note
   * - Whole instance, on VDD and back on VSS
     - 203.8 (203.7)
     - About 290 mA on each rail
   * - Eight tiles
     - 131.4 (131.4)
     - 16.42 mW each (16.42), from the tile's own run at one update every four cycles, over its steady part (167.5 to 2215.5 ns); the tile's clock takes 3.74 mW (3.74), the spare flops included
   * - The top's own cells
     - 6.2 (6.1)
     - The clock 2.28 mW (2.26), the spare flops included
   * - Ten SRAMs
     - 66.2
     - Estimate: the sign-off command counts 28.2 mW from their views and the 38.0 mW of the figures below

The static IR drop inside the block is held to 2.0% at the top and 1.0% in the
tiles, 3% per rail from the block's supply pins. Run 36 gave 0.35% (VDD) and
0.32% (VSS) in the tile and 1.78% and 1.38% at the top, the VSS worst over
tile 3 (run 34: 0.35% and 0.32% in the tile, 1.77% and 1.38% at the top). The top's analysis counts each 64x256 SRAM at 4 mW and each
256x64 SRAM at 3 mW, 38 mW in all, and these figures are estimates.

That analysis feeds each rail at fixed points on its M9 straps, standing in for
the SoC's bumps over the block, and the SoC's supply must reach the block at
least as densely. The drop of the SoC's grid up to these points is outside the
block's 3%.

.. list-table:: Supply feed points of the IR analysis (um, from the block's origin, unmirrored)
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Points
     - x
     - y
   * - VDD
     - 104
     - 9.36 + 43.2 ``i``, ``i`` = 0 to 12
     - 21.6 + 43.2 ``j``, ``j`` = 0 to 7
   * - VSS
     - 84
     - 27.76 + 43.2 ``i``, ``i`` = 0 to 11
     - 43.2 + 43.2 ``j``, ``j`` = 0 to 6

Layout
======

The top is 540.000 x 337.500 um. All signal pins are on its edges, and the
positions below are their centers in the abstract of run 27:

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 35

   * - Pins
     - Edge
     - Layer
     - Position (um, unmirrored)
   * - ``det_*`` (98 pins)
     - West
     - M4
     - y from 163.4 to 180.3
   * - ``clk``
     - South
     - M5
     - x = 536.0, at the south-east corner
   * - ``ring_clk``, ``ring_in_*``, ``ring_out_*``, ``rst_n``, ``ring_rst_n``, ``scan_mode``
     - South
     - M5
     - x from 186.1 to 190.6
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South
     - M5
     - x from 83.5 to 531.1
   * - VDD, VSS
     - Over the die
     - M9
     - 1.0 um straps running the full height, each rail every 5.4 um, the two interleaved

The top's signals route on M2 to M7 over the tiles and SRAMs, and its supply
mesh takes M8 and M9. The abstract therefore obstructs M1 to M9 over the whole
die, and the SoC routes no signal over the block. Its supply joins the block
from above, on the M9 straps.

The block must keep the row and layer directions of the kit. It may be placed
in the orientations R0, MX, MY and R180, which keep its rows horizontal, but
never rotated by 90 degrees, which would turn its M4 and M5 pins across their
tracks. The clock pin is then at the south-east corner (R0), south-west (MY),
north-east (MX) or north-west (R180). For example, with one instance in R0 and
the other in MY side by side, the two clock pins meet at a PLL between their
southern corners, and the ``det_`` edges face outwards. The supply feed points
above move with the orientation. The top places its own tiles and SRAMs with
their origins on the 48 nm grid of M4 and M5, and the SoC places the block on
the same grid.

Metal-only changes
==================

From release 2.0 on, both levels carry spare cells, so that a small change can
be made in metal alone. Every cell, fill included, then keeps its place and
its master, and only wires and vias change. The *Wroxham-NPE specification*
(Spare cells) gives the groups, their cells and their anchors. Each level's
plan, ``flow/npe_tile/spare_sites.txt`` and ``flow/npe_top/spare_sites.txt``,
lists every spare by name (``spare_<group>_<kind><index>``) with its cell,
site, group and the clock of its flops.

To pick the spares for a change:

#. Find the cells that the change touches in the routed netlist, and the
   groups nearest to them: the unit group of the control unit first, then the
   spread groups around it. At the top, each tap lane's band also has a bus
   group of 28 AND gates for a change across a whole output lane.
#. Map the new logic onto the spare cells of those groups. A spare NAND or NOR
   with one input tied is an inverter, an AO22 with one pair tied low is an AND
   gate, and an AO22 with an inverter on its select is a 2:1 mux. Each group's
   ``TIEHIx1`` and ``TIELOx1`` give constants.
#. A spare flop is already a leaf of its group's clock tree (``clk``, or
   ``ring_clk`` beside the ring registers), so only its data and output are
   rewired. It has no reset and is on no scan chain: a change that uses it as a
   register of state adds its reset as logic at its D pin (for example an AND
   with the synchronized reset), and the change's record lists it as a register
   that scan does not reach. It is clocked in every cycle, so an enable is
   built as a hold loop at its D pin.
#. Disconnect the used spares' inputs from their tie nets, connect them and
   their outputs, and route the changed nets alone, with no repair, sizing,
   legalization or fill step, since any of these adds or moves cells.

A change to release 2.1 signed off with the sign-off command gives its
configuration a ``[frozen]`` table that keeps the cells and their places:

.. code-block:: toml

   [frozen]
   start = "release 2.1's final DEF of the level"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

with the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` at 0, and a bound on ``nets_rerouted``. The netlist and the
logic cannot be kept, since the connections change, and equivalence is proved
against the changed RTL synthesized again. A change that rewires a clock gate's
enable changes no cell of the clock tree, but it has not been run against the
``clock_tree`` keep here. Only the routing layers and their vias may change:
M1 to M6 with V0 to V5 in the tile, and M1 to M7 with V0 to V6 at the top. The
cells' own layers, the supply grid (the tile's M5 and M6 straps, the top's M8
and M9 mesh) and the fill stay. The router may also move wires of nets next to
the changed ones, so a ``layers`` entry that holds M2 or above fails unless
those nets are held as special wires. The spare check then runs with the list
of used spares (``python3 flow/check_spares.py LEVEL DEF PLAN --used FILE``),
which holds those to their sites and the rest to their ties.

Release 1.3's change would have fitted in metal alone on release 2.0's top, and
the spares of release 2.1 stand at the same sites: each
lane's 28 AND gates, its buffer and its OR gate come from the lane's bus
group, about 20 um east of the last station, and the port buffer of
``det_tap_pattern[9]`` from the feeder's unit group. A change of one or two
gates beside the ring registers fits in the ring group, 5 to 15 um from them.
Both are worked on paper only; no metal-only change has been run on release
2.0 or 2.1.
