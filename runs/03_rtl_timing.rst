==================================
RTL timing fixes after placement
==================================

Commit f3c8e48 changes only RTL, with results and cycle timing unchanged (the
tile's scratch harness against the model, all twelve bench runs and the
equivalence check of the stitched tile netlist pass).

* The rotate-sum owns its coefficient register, which now holds c and s
  Booth-encoded, in two copies of about 13 loads each.
* Each context SRAM has its own ce, we and address registers, and each tile
  its own copy of the initial diagonal, loaded exactly as before.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (runs 02, 03)
     - After (runs 04, 05)
   * - npe_tile WNS / TNS
     - -28.5 / -150.8 ps
     - +7.0 / 0.0 ps
   * - npe_tile cells, registers
     - 36,587, 6,557
     - 36,484, 6,897
   * - npe_top WNS / TNS
     - +2.3 / 0 ps
     - +21.6 / 0 ps

Lines from the placement reports::

   npe_tile  setup WNS 7.0 ps, TNS 0.0 ps
   u_boundary.u_divide_c.g_step[4].g_reg.u_reg.q[16]$_DFF_P_/D  938.47  931.45  7.02 (MET)
   npe_top   setup WNS 21.6 ps, TNS 0.0 ps
   u_ctx.ctx_ram_addr[39]$_DFF_P_/D  906.01  884.44  21.56 (MET)
   u_tile7/cfg_init_diag[15] (npe_tile)  897.41  845.33  52.08 (MET)

The top-to-tile paths are timed at the top through the tile's SS timing view,
written from the placed tile; the worst reaches ``u_tile7/cfg_init_diag`` with
+52 ps. A flat timing run across both netlists has not been made yet.

The remaining tile paths are in the boundary unit (divider steps, squares and
the rotation trees) and move with the synthesis draw. Scratch draws of the
same RTL with other synthesis seeds gave -18.1, -1.7 and -6.4 ps, against
-34.6, -67.0 and -64.8 ps for the RTL before the fix. The synthesis estimate
takes no OCV and times plain flops, whose scan twins add about 20 ps of setup,
so the margin left for the clock tree is small. Timing repair after the clock
tree, and a synthesis margin for the derate and the scan flops, come with the
next runs.
