=================================
First synthesis and sizing
=================================

The first full-size synthesis of the tile was run at 1,000 ps on the SS
libraries (LVT, RVT and SLVT offered, ``DFFHQNx4`` barred), RTL at commit
c44d1d7. The top was synthesized with the tile as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan estimate
   * - npe_tile
     - 35,101
     - 6,557
     - 5,188
     - about 24,000 cells
   * - npe_top (own)
     - 6,415
     - 2,089
     - 
     - about 15,000 cells

Lines from the synthesis results of the tile::

   cells 35101
   registers 6557
   area 5188.410

Sizing
------

The row operation takes 15 stages between the register-file read and the
write-back (normalize, squares, five square-root stages, four divider stages,
the coefficient and rotation stages), so it does not fit a 12-cycle row, and
W = 16 with a stride of 17. ``ORDER = 3`` would then need 3 x 17 + 16 = 67
cycles against the limit of 56, so ``ORDER = 2`` (50 cycles), as the
specification's sizing section derives. ``ORDER = 3`` was not synthesized,
because it cannot meet the latency limit at W = 16.

The tile comes out at about 1.5 times the plan's estimate at ``ORDER = 2``. Most
of the difference is in the pipeline registers that carry the row's entries and
inputs past the square root and the dividers (about 1,700 flops). The locked
size bar is 48,000 cells (1.5 times that for the synthesized netlist), so the
tile stays inside it. The top's own logic is well under its estimate, because
the feeder, the buses and the controllers need no arithmetic beyond the noise
adder.

Scan chains
-----------

6,557 tile flops in the first package setting of five chains gave about 1,310
flops a chain, above the limit of about 1,200, so ``TILE_CHAINS`` became 6
(about 1,100 a chain). The top keeps three main-domain chains and one ring
chain.

Not run: a synthesis at ``ORDER = 3``; a comparison of adder architectures.
