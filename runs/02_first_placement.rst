=====================================
First placement at both levels
=====================================

Both levels were taken through floorplan, power grid, scan swap, global
placement with chains stitched by location, and detailed placement, at commit
7ce04e7. Timing is at SS with ideal clocks, 5% OCV and 30 ps uncertainty.

Tile (run 02)
-------------

::

   die 106.596 x 106.650 um, core 104.436 x 104.490 um
   utilization 53.1% of the core outside macros
   setup WNS -28.5 ps, TNS -150.8 ps

The worst endpoints were the carry-save trees of the rotation, in
``u_boundary.u_rotate.u_tree_reg`` (-28.5 ps, eight endpoints) and
``g_rotation[2].u_rotation.u_rotate_entry.u_result_reg`` (-13.2 ps). The path
starts at the registered coefficient ``u_boundary.u_stage13.q[22]``, passes an
OR2 that fans out to 21 Booth selects and then about seven full adders. An
earlier placement of the same RTL gave -47.3 ps (TNS -359.4 ps) on
``g_rotation[2].u_rotation.u_rotate_input.u_tree_reg``, where one coefficient
bit drove 46 loads, so one draw differs from another by about 20 ps.

Diagnosis: the Booth encoding of c and s sat in the same stage as the tree, and
one register bit of each coefficient fed every row of two multipliers. Adding
SLVT cells to synthesis (-51 ps) and a 10% late derate in synthesis (-57 ps)
made it worse and were not kept.

Top (run 03)
------------

::

   die 536.598 x 335.340 um (1.60:1)
   setup WNS 2.3 ps, TNS 0.0 ps

The worst path was ``u_ctx.ctx_ram_ce`` and ``ctx_ram_we``: one flop for all
eight context SRAMs, about 460 um apart. With the SRAM clocks planned 50 to
70 ps early, that path would fail once the tree is built.

Fix, in the RTL (record 03): encode the coefficients a stage earlier and
duplicate their registers; give each context SRAM its own control registers.

Not run: clock tree, hold, routing, FF corner.
