===================================
Top: clock trunk, routing, sign-off
===================================

The top was taken from placement through its clock tree, repair at SS and FF,
routing and the GDS merge with the tiles, the SRAM abstracts and the cells, then
through one whole run of the sign-off command (run 07, commit 4441a64 for the
flow and a346a0a for the RTL; 27 minutes at ten cores).

Clock tree
----------

The tree builder could not bring the tiles' clock pins in before about 440 ps at
SS, which put the tiles' registers past the 600 ps limit once their own 216 ps
is added. The tile pins are therefore taken off the tree and driven by a trunk of
six buffers, from the south-east pin north to the central channel and then
west. Two delay buffers in front of the register tree's root and buffers added in
the channel at each tile pin balance the tiles against the top's registers at SS.
The trunk nets get double spacing and stay on M6 and M7, so the routed trunk
matches its estimate; before that the far tiles came out 50 ps late after
routing.

The SRAM clock pins are clocked early by giving the tree builder run-time copies
of the SRAM views that claim an internal clock delay (90 ps at SS, 60 ps at FF).
The lead achieved is 65 to 75 ps at SS but only 33 to 44 ps at FF, below the
planned 50 to 70 ps.

Finding B1: before hold repair, 1,320 SRAM input pins are timed at FF with a
worst hold slack of +9.7 ps and a mean of +31.5 ps, none missing (the other 940
pins are untimed, tied or unused). After repair the worst is +14.3 ps, with 49
buffers on SRAM nets. The top's hold buffers are 534 cells, 2.34% of its cell
area (limit 8%), and it has 14,707 placed cells against the estimate of 15,000.

Routing
-------

No global-route overflow (the global router's report gives its tightest spot,
in the central channel, at 109%), no router violation, and
21,969 um of signal wire on M7; the tiles block M1 to M6, so signals cross them
only on M7.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
         fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": det_tap_pattern[4], det_tap_pattern[9]
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.2617 % (at most 2), 15.8 mV at u_ctx_ram3.u_macro (521.969, 25.632)
         fail drop/VSS: 3.1864 % (at most 2), 22.3 mV at u_ctx_ram3.u_macro (521.969, 25.248)
   OPEN  levels       0 of 1 items passed
   SIGNOFF FAIL npe_top (not signed off): 26 passed; failed: structure, ir; open: levels

Figures: setup slack +75.9 ps at SS, hold slack +0.4 ps at FF (tile 7 to
``u_ctx_ram7``), latency of the top's own registers 535 ps at SS with 30.9 ps of
skew, port skew 8 ps, power 141.5 mW on the workload at TT (137.5 mW of it in the
tiles and SRAMs), 288,707 cells over both levels, mutants 26 of 30 and 16 of 20,
coverage 100% of lines and 99.7% of branches.

Diagnosis and next steps:

* ``det_tap_pattern[4]`` and ``[9]`` are constant by design: bit 4 of a lane's
  pattern names the tile row, which the lane fixes. They are now allowed with
  that reason; the check has not been run again.
* The IR drop builds up at the south-east context SRAM, the corner farthest from
  the feed points of each rail's staggered grid. A change of the top's power grid
  is under way and has not been judged yet.
* ``levels`` stays open while the tile's run is OPEN on its control mutants.

Power grid and SRAM hold (run 08)
---------------------------------

The drop built up in the M8/M9 mesh around the feed points rather than in the
SRAM's own vias: each rail had one 1.6 um strap every 21.6 um on M8 and M9 (7% of
each layer, about 5 ohm for 21.6 um of M9), and no VSS feed point lay east of
x = 503 um or south of y = 43 um, so the south-east SRAM drew its VSS current
from one side. Every SRAM sat at 12 to 15 mV against 8 to 11 mV at the tiles.
Variants were judged with the sign-off command's own IR step on the rebuilt grid:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 07 (1.6 um straps every 21.6 um)
     - 2.26%
     - 3.19%
   * - M8/M9 pitch 10.8 um
     - 0.95%
     - 2.52%
   * - and a denser grid over the SRAMs
     - 1.09%
     - 2.24%
   * - and 1.0 um straps every 5.4 um for each rail (kept)
     - 1.15%
     - 1.27%

The kept grid gives one 1.0 um strap per rail every 5.4 um on M8 and on M9, and
over every SRAM M5 and M6 at 2.7 um and M7 at 5.4 um, joined from M4 up to M8;
the feed points are unchanged and each lies on a strap of its own net.

The rebuilt routes moved three SRAM write-data inputs from the tiles to -0.18 ps
of hold at FF on sign-off, although the flow had them above its 10 ps SRAM
margin, so that margin is now 20 ps (65 buffers at global route).

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  grid         7 of 7 items passed
   drop/VDD 1.32 %, drop/VSS 1.30 % (limit 2.0 %)

Figures of that run (``--only parasitics,slack,clocks,electrical,grid,ir,power``):
setup +84.5 ps at SS, hold +1.1 ps at FF, IR drop 1.32%, power 141.5 mW, latency
of the top's own registers 552 ps at SS with 36 ps of skew. The other checks have
not been run again on this layout.
