=====================================
Tile: clock tree, routing, sign-off
=====================================

The tile was taken from its placement through the clock tree, timing repair at
SS and FF, global and detailed routing and the GDS merge, then through one whole
run of the sign-off command (run 06, commit a346a0a; about 12 minutes at eight
cores).

Clock tree
----------

199 clock gates drive 6,826 of the 6,897 registers, so a register sees the root,
a trunk, two tree levels, its gate and a leaf buffer. Each stage costs 30 to
35 ps at SS, so the mean insertion came out at 216 ps against the 150 ps that
the plan gave the tile. Alternatives tried at the tree stage, each judged after
routing: cloned clock gates gave 235 ps, smaller root buffers 248 to 258 ps and a
looser slew aim 271 ps, so the first tree was kept. Skew is 18 ps at SS, inside
the tile's 20 ps share.

Before repair the tree left -149.7 ps of setup on the clock-gate enables fed
from ``rst_n``: the gates see the clock about 100 ps before the registers, while
the port budget counts from the mean arrival. Repair closed it.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - FF hold WNS
     - Insertion SS / FF
     - Skew SS / FF
   * - Tree, before repair
     - -149.7 / -1,806 ps
     - -26.6 ps
     - 229.7 / 142.4 ps
     - 16.1 / 12.7 ps
   * - Tree, after repair
     - +33.1 / 0 ps
     - +14.9 ps
     - 
     - 
   * - Routed, flow's extraction
     - +36.3 / 0 ps
     - +11.6 ps
     - 215.5 / 134.3 ps
     - 18.2 / 14.3 ps
   * - Sign-off
     - +41.3 / 0 ps
     - +10.9 ps
     - 215.6 / 134.8 ps
     - 18.0 ps

Routing
-------

The first global routes overflowed 45 tracks on 39 edges; more iterations cleared
them, and the final route has no overflow at 19.9% usage, no router violation
and 160,920 um of wire. Hold buffers are 3,064 cells, 3.83% of the cell area (the
limit is 8%), with a 15 ps hold margin. No SLVT cell is used.

Sign-off
--------

::

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN npe_tile (not signed off): 25 passed; open: mutants

Figures: setup slack +41.3 ps, hold slack +10.9 ps, clock latency 215.6 ps,
skew 18.0 ps, port skew 8.0 ps, clock slew 32 ps at TT, IR drop 0.28% (limit
1.0%), power 8.9 mW on the workload at TT, 40,173 placed cells, 35,219
synthesized. The DRC deck ran on 36 of 121 windows, and 13,750 markers in
rules that stock blocks also break were not judged.

A first whole run failed gatesim, 0 of 24: from a random start or all ones,
the RTL assertions of the top around the tile judged state that no reset had
set yet. Commit a346a0a arms each module's assertions at the first reset, and
the run above passes all 24.

Still open: the control mutants (13 of 20, listed in ``signoff/pending``), and
the tile's share of insertion, which leaves the top about 384 ps at SS.
