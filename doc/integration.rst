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

Release 1.2 of the block comes from run 27, and both levels are signed off.
Run 27 built both levels, tile and top, from a clean checkout of commit df49e67
with the frozen RTL, ran the whole sign-off on each level and then the
project's checks, gathered the hand-off views, and applied the sign-off
command's release bars at both levels, which pass. What changed from release
1.1 is the clock structure of both levels, with a balance after routing at the
top, and the top's power, which is now taken over the steady window of its
workload run. The RTL, constraints and testbenches are unchanged, but the
layouts of run 27 replace those of release 1.1 (run 22), so every figure below
comes from run 27 and names it. Figures that rest on the SRAM models, which have
a typical view only, are estimates.

Release 1.3 of the block is release 1.2 with one engineering change, ECO 1:
every field of a tap lane now reads 0 while the lane's ``det_tap_valid`` is 0
(see Detector interface timing). The change was made by a script on release
1.2's routed top, which added 60 cells beside the tap bus's last stations and
rewired 124 nets, and moved no other cell or wire. Run 31 built release 1.2
again from a clean checkout of commit 4e0f757 (to run 27's files), made the ECO
on it, signed off the tile, release 1.2's top and the ECO's top, and applied
the release bars to the tile and the ECO's top, which pass. The release 1.3
views are those of the ECO's top, in ``build/handoff/eco1``. Its pins, outline,
clock tree and placement are release 1.2's, its abstract equals release 1.2's
byte for byte, and every figure below that names run 27 holds for it too
(run 31 gave each again), except where a release 1.3 figure is given beside it.

Hand-off views
==============

``make handoff`` gathers the views of release 1.2 into ``build/handoff`` and
those of release 1.3 (the ECO's top) into ``build/handoff/eco1``, the same
files in each, and writes ``SHA256SUMS`` for each folder. The abstract of
release 1.3 has every pin of release 1.2's, in the same place (``make
eco1-lef-pins``). The tile's own views come along for reference and for
flat timing. The SoC needs only those of the top.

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
reset is asserted.

The port budgets of the block count from the mean clock arrival at its
registers, not from the clock pin. The mean is taken over the rising-edge
registers of the top level on that clock, each midway between its early and
late arrival with the 5% derate, on the built tree. The tiles, the SRAMs and
the clock gates are left out. The figures below are the sign-off command's, on
its own extraction of the routed top (run 27, commit df49e67).

.. list-table:: Mean clock arrival at the registers (ps)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 461.3
     - 355.5
     - 298.5
   * - ``ring_clk``
     - 188.2
     - 146.0
     - 123.0

The detector must be clocked so that its own registers see ``clk`` at that
same mean arrival, at every corner. In other words, the SoC's tree balances
the ``clk`` pin of each instance as a sink whose insertion delay is the
figure above, against the detector's registers. The ``det_`` budgets assume no
offset between the two. An offset of ``d`` either way takes ``d`` from the
setup margin of one direction and from the hold margin of the other. The 105
registers on the ``det_`` paths lie within 7.8 ps of the mean at SS and within
9.9 ps at FF (sign-off timing of run 27), so the mean is a fair stand-in for
each of them.

Across both levels every flop sees at most 507.3 ps of insertion delay at SS
and 346.8 ps at FF, and the skew over all flops is 86.3 ps at SS and 78.8 ps at
FF in the functional mode, 85.8 and 73.6 ps in shift (flat timing of run 27,
commit df49e67). Both meet the limits of 600 ps and 100 ps. The skew also meets
the release's own aim of 90 ps, at SS with 3.7 ps to spare.

Detector interface timing
=========================

The ``det_`` ports are on the west edge. The inputs have 400 ps of input delay
and the outputs 450 ps of output delay, both counted from the mean arrival
above, and the minimum delay for hold is 0 ps on both. The block was timed with a BUFx2 driving each
input and 5 fF on each output, with 30 ps of setup and 10 ps of hold
uncertainty and 5% derate early and late.

For example, at SS a detector register launches a sample at its own clock
edge, 461.3 ps after the edge at the ``clk`` pin, and the sample may reach the
``det_smp_data`` pins up to 400 ps after that. In the other direction a tap
leaves a block register at about the same arrival and reaches the ``det_tap``
pins within 1000 - 450 - 30 = 520 ps, which leaves 450 ps for the SoC's wiring
and the detector's setup.

There is no back-pressure on any port: the detector must take every
``det_tap`` output and ``det_head_busy`` change in the cycle in which it is
offered.

From release 1.3 on, a lane's ``det_tap_pattern`` and ``det_tap_coef`` read 0
in every cycle in which its ``det_tap_valid`` is 0, from cycle ``q + 2`` of a
main reset on (``q`` being the first cycle with ``rst_n`` low), so the detector
may check the idle value. ``det_tap_pattern[9]`` then equals
``det_tap_valid[1]`` and is no longer a constant, so the release 1.3 Liberty
views carry a clock-to-output arc for it. The change moved the output slacks a
little (sign-off timing of run 31; release 1.2's are run 27's, which run 31
gave again):

.. list-table:: ``det_tap`` output slacks, release 1.2 and 1.3 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Port
     - Check
     - Release 1.2
     - Release 1.3
   * - ``det_tap_valid[0]``
     - setup at SS
     - +226.6
     - +198.9
   * - ``det_tap_valid[1]``
     - setup at SS
     - +251.2
     - +240.8
   * - ``det_tap_pattern[9]``
     - setup at SS
     - constant
     - +257.7
   * - ``det_tap_coef``, worst bit
     - setup at SS
     - +255.8
     - +255.1
   * - ``det_tap_pattern``, worst bit
     - hold at FF
     - +66.5
     - +66.6
   * - ``det_tap_pattern[9]``
     - hold at FF
     - constant
     - +96.7

``det_tap_valid[0]`` lost 27.7 ps because its register's inverter now also
drives the clock-gate enable of the lane's last station, about 20 um away.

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
a plain OpenSTA session. In run 27 all six files matched to within 0.01 ps at
every port, and the comparison was seen to fail on a copy with one ``det_``
input 2 ps late (``make handoff-sdc-bad``). The functional
files take these reference registers:

.. list-table:: Reference registers of the functional hand-off SDCs (ps)
   :header-rows: 1
   :widths: 10 14 46 15 15

   * - Corner
     - Clock
     - Register
     - Early arrival
     - Late arrival
   * - SS
     - ``clk``
     - ``u_feeder.g_table[1].u_entry_reg.q[13]$_DFF_P_``
     - 428.25
     - 494.41
   * - SS
     - ``ring_clk``
     - ``u_ring.u_status_receiver.data_out[60]$_DFF_P_``
     - 172.94
     - 203.36
   * - TT
     - ``clk``
     - ``u_ring.u_status_sender.data_held[0]$_DFF_P_``
     - 331.50
     - 379.57
   * - TT
     - ``ring_clk``
     - ``u_ring.u_status_receiver.data_out[0]$_DFF_P_``
     - 134.88
     - 157.21
   * - FF
     - ``clk``
     - ``u_dispatch.g_station[1].g_onward.u_data_reg.q[16]$_DFF_P_``
     - 278.93
     - 317.99
   * - FF
     - ``ring_clk``
     - ``u_ring.u_regs.init_diag[1]$_DFF_P_``
     - 113.72
     - 132.23

The shift-mode files name their own registers, whose midway arrivals lie within
4 ps of these.

The hand-off parasitics, the Liberty views and these arrivals come from an
extraction of the routed layout that counts the resistance of the vias, as the
sign-off command's extraction does. In run 27 the hand-off parasitics and the
sign-off command's were the same line for line at both levels, the date line
aside. Each reference register above therefore sits on the mean arrival given
under Clocks, midway between its early and late arrival, to within 0.05 ps at
every corner (461.33 ps for ``clk`` at SS). It is also the register that the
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
In run 27 both views passed:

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
     - ``q + 2`` to ``r + 1``
     - ``det_head_busy`` is 1 and ``det_tap_valid`` is 0. The ring keeps passing frames.
   * - ``rst_n``
     - From ``r + 2``
     - ``det_`` transfers are taken. Each stream starts again with a marked pair (``det_smp_first``, ``det_dec_first``).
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

.. list-table:: Workload power at TT (run 27)
   :header-rows: 1
   :widths: 45 20 35

   * - Part
     - Power (mW)
     - Note
   * - Whole instance, on VDD and back on VSS
     - 201.7
     - About 290 mA on each rail
   * - Eight tiles
     - 129.6
     - 16.20 mW each, from the tile's own run at one update every four cycles, over its steady part (167.5 to 2215.5 ns)
   * - The top's own cells
     - 5.8
     -
   * - Ten SRAMs
     - 66.2
     - Estimate: the sign-off command counts 28.2 mW from their views and the 38.0 mW of the figures below

The static IR drop inside the block is held to 2.0% at the top and 1.0% in the
tiles, 3% per rail from the block's supply pins. Run 27 gave 0.29% (VDD) and
0.31% (VSS) in the tile and 1.75% and 1.36% at the top, worst over tile 1 on VDD
and tile 3 on VSS. The top's analysis counts each 64x256 SRAM at 4 mW and each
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
