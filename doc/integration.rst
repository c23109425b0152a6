===============================
Wroxham-NPE integration notes
===============================

Wroxham-NPE is a hardened macro of the read-channel SoC, one instance per
actuator. These notes give the chip team what it needs to place, clock, reset,
test and power the two instances. The ports and registers are specified in the
*Wroxham-NPE interface specification* and the design in the
*Wroxham-NPE specification*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Pin
     - Frequency
     - Notes
   * - ``clk``
     - 1.0 GHz
     - At the south-east corner, next to the read-channel PLL. Clocks everything but the ring node.
   * - ``ring_clk``
     - 50 MHz
     - On the south edge, asynchronous to ``clk``. Clocks the ring node and its registers.

In scan shift both clocks run at 100 MHz. Both clocks must run while either
reset is asserted.

The clock tree of the block has a mean insertion delay, from the ``clk`` pin to
its registers, of about 450 ps at SS by plan. The final layout gives ... ps at
SS and ... ps at FF; see the runs table.

Detector interface timing
=========================

The ``det_`` ports are on the west edge. Inputs have 400 ps of input delay and
outputs 450 ps of output delay, counted from the mean clock arrival at the
registers of the block rather than from the ``clk`` pin. The block was timed
with a BUFx2 driving each input and 5 fF on each output.

The detector must therefore be clocked so that its registers see the clock at
that same mean arrival, which is the mean insertion delay above after the edge
reaches the ``clk`` pin of the block, at the same corner. In other words, the
SoC tree balances the ``clk`` pin of the block as a sink with that insertion
delay against the detector's registers. The budgets assume no offset between
the two. An offset of ``d`` either way takes ``d`` from the setup margin of one
direction and from the hold margin of the other. The Liberty views carry the
insertion delay in their arcs, so SoC timing with those views shows any offset.

Resets
======

Both resets are active low and asynchronous to both clocks. Each passes a
two-flop synchronizer inside the block, and all logic resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Pin
     - Minimum length
     - Effect alone
   * - ``rst_n``
     - 4 ``clk`` cycles and 3 ``ring_clk`` cycles (60 ns)
     - Clears the main domain, the parked samples, the counters and the saved-head record. The ring registers stay, and the block sends them to the main domain again after the reset.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (60 ns)
     - Clears the ring registers. The main domain keeps its configuration and its traffic.

During ``rst_n`` the ``det_`` inputs are ignored, ``det_head_busy`` is 1 and
``det_tap_valid`` is 0. During ``ring_rst_n`` the ring input is ignored and
``ring_out_frame`` is 0. A ring reset breaks the chain to the downstream
instance for its duration. After power-up both resets are held for their
minimum length before the configuration is written. After ``ring_rst_n`` alone,
software writes every configuration register again with CONTROL last, as the
interface specification describes. In ``scan_mode`` both synchronized resets
are held inactive.

Configuration ring
==================

The ring is a daisy chain of 8-bit stages through the two instances.

.. code-block:: text

   ring master -> ring_in (instance 0) ring_out -> ring_in (instance 1) ring_out -> ring master

Each instance passes every byte on one ring cycle later and decrements the hop
count in byte 0 of a frame. A frame with hop count 0 therefore addresses the
first instance in the chain and one with hop count 1 the second, so the
identical instances need no strap. The master sees its frame again two ring
cycles later with the hop count lowered by two, and a read returns its data in
bytes 2 and 3.

The ring pins are on the south edge, with half the ring period (10 ns) of input
and output delay each. The connection from one instance to the next is a plain
flop-to-flop path on ``ring_clk``, so the SoC keeps the ``ring_clk`` skew
between the two instances and the master small against 10 ns.

Scan
====

Scan is muxed-D full scan on every flop except the first stages of the
synchronizers. ``scan_mode`` is held at 1 throughout test and at 0 in
functional operation, and ``scan_en`` selects shift. Each instance has
``SCAN_CHAINS`` chains, now 44, at most about 1,200 flops each: five for each
tile, three for the main domain of the top and one for the ring domain, which
shifts on ``ring_clk``. The bit order of ``scan_in`` and ``scan_out`` is given in
the interface specification. The scan pins are on the south edge and have half
the shift period (5 ns) of input and output delay. The first synthesis gives
the final chain count; see the runs table.

Hand-off views
==============

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout of the top with the eight tiles and the SRAM macros merged
   * - LEF
     - Abstract of the top, with the pins and the obstructions up to M9
   * - Liberty, SS
     - Timing model at 0.63 V and 100 C, written from the final layout
   * - Liberty, FF
     - Timing model at 0.77 V and 0 C, written from the final layout
   * - Netlist
     - Verilog netlist of the top and the tile, with the scan chains stitched
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints of the top for the functional and the scan-shift mode

Each Liberty view is written in a run with that one corner loaded. The SRAM
macros have only a typical view, so their timing carries a 10% derate, and
figures that rest on them are estimates.

Power
=====

The top carries its power mesh on M8 and M9, and its supply pins are on M9. The
static IR drop inside the block is held to 2.0% at the top and 1.0% in the
tiles, 3% in all from the supply pins of the block. The drop of the SoC grid up
to those pins is outside that budget.

For the IR analysis each 64x256 SRAM counts 4 mW and each 256x64 SRAM 3 mW, 38
mW for the ten macros of one instance. Both figures are estimates. The
sustained workload gives ... mW for one instance; see the runs table.
