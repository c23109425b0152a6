====
Runs
====

One row for each run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV, 30 ps uncertainty, ideal clocks, scan flops and clock gates
in, as the placement step reports it. Hold, global-route overflow and DRC come
with the clock tree and routing, which no run has reached yet, so those columns
say "not run". Commits are those of the RTL and flow that each run used.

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

Records
=======

* ``01_first_synthesis.rst``: cell counts, sizing of ``ORDER`` and the scan chains (runs 01 to 03).
* ``02_first_placement.rst``: the first placed timing at both levels and its diagnosis (runs 02, 03).
* ``03_rtl_timing.rst``: the RTL fixes and the placed result (runs 04, 05).
