=========================================
Release 1.1: the tile judged at its ports
=========================================

Run 22 is the release run of release 1.1. It built both levels from a clean
checkout of commit 7b9d521 with an empty build folder, ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` (the whole sign-off of the tile and the top,
then the project's own checks), ``make handoff``, and the sign-off command's
release bars at both levels (``signoff run ... --release``). The RTL, the
constraints and the layout flow are those of release 1.0 (commit 0b7ea1d, run
20). What changed is how the tile is tested.

Cause
-----

Release 1.0 was not signed off on one item: the tile's control mutants, 13 of
20 caught against a bar of 14. The tile was tested only where it stands, by the
top-level testbench, so it was judged through the top's ports. One survivor,
the write enable of pattern 2's last row, changes ``ctx_wdata``: the residual
diagonal in the factor word that a save reads out. The interface specification
defines that word, but no bench compared it, because the top's bench cannot look
inside the block.

Fix
---

The tile now has a testbench of its own, ``tb/npe_tile_tb.sv``, with
``npe_tile`` alone as its design, written from the interface specification
(Tile ports, Vectors and taps, Context port, Configuration and status). Its
runs come from ``model/gen_tile_cases.py``, which steps the model's tile at the
tile's ports cycle by cycle and writes ``tests/cases/tile``. The bench compares
in every cycle: ``tap_valid``, and ``tap_pattern`` and ``tap_coef`` with it, 43
cycles after issue; all 144 bits of ``ctx_wdata`` two cycles after every save;
``stat_idle`` and ``stat_drop``, during reset too. Its seven runs are workload
(one vector every four cycles, the four patterns evenly, which gives the tile's
power), queue, bypass, enable, context (loads of factors at the edges of their
ranges), forget (``k`` of 2 and 10, ``delta`` changes) and reset (from a random
start, at the minimum length, in traffic and during a context operation). They
take 0.2 s together in Verilator.

Writing the bench found three places where the interface left a cycle open or
said it wrongly, and the interface and specification now give them: the issue
cycles are ``P + 4m`` from the first cycle in which the tile's ``rst_n`` is high
(the old text put them one cycle later and said the phase is 0 in reset, where
it is 1), a vector in the input register clears ``stat_idle`` two cycles after
it is offered even while ``cfg_enable`` is 0, and the tile's ``rst_n`` needs at
least three cycles. The RTL was not changed.

Each new check was seen to fail once on a fault put into a scratch copy of the
RTL, which was not committed:

.. list-table:: Faults in a scratch copy of the RTL
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Fault
     - First failing line
   * - Context word, row 2
     - bit 130 of ``ctx_wdata`` forced to 1
     - workload: ``ctx_wdata ... expected ... (save 2)``, cycle 2476
   * - Pattern 2, row 2 write enable
     - stuck at 0
     - workload: the same save, cycle 2476
   * - ``stat_drop``
     - two drops in one cycle reported as one
     - queue: ``stat_drop 1, expected 2``, cycle 67
   * - Lane order
     - lane 1 queued first
     - queue: tap coefficients against the model, cycle 79
   * - Interlock
     - 12 cycles in place of 16
     - the RTL's interlock assertion; with assertions off, queue at cycle 77 and bypass at cycle 1255
   * - Arrivals with ``cfg_enable`` at 0
     - counted
     - enable: ``stat_drop 1, expected 0``, cycle 337
   * - ``cfg_forget_k``
     - ignored (k fixed at 6)
     - queue: tap coefficients, cycle 67
   * - ``cfg_init_diag``
     - taken outside reset
     - enable: ``ctx_wdata`` of save 0, cycle 430
   * - Tap latency
     - 44 cycles in place of 43
     - workload: ``tap_valid 0, expected 1``, cycle 95
   * - Bypass
     - broken
     - the RTL's bypass assertion; with assertions off, workload tap coefficients at cycle 111
   * - ``stat_idle``, rows in flight
     - ignored
     - workload: ``stat_idle 1, expected 0``, cycle 2465
   * - ``stat_idle``, input register
     - ignored
     - all seven runs; workload ``stat_idle 1, expected 0``, cycle 50
   * - Issue phase
     - reset value 2 in place of 1
     - workload: ``tap_valid 1, expected 0``, cycle 94
   * - Reset
     - rows in flight survive it
     - reset: ``stat_idle 0, expected 1``, cycle 5

``designs/npe_tile.json`` names the new bench, and its goal figure is the tile's
own, 0.25 updates per cycle. The top's bench and configuration are unchanged. The
tile's power comes from the workload run's steady part (167.5 to 2215.5 ns), as
``[power]`` in ``signoff/npe_tile.toml`` says. ``make bench-tile`` and ``make
bench-tile-verilator`` run the same seven runs in the four-state simulator and
in Verilator; all pass in both.

Results
-------

::

   SIGNOFF PASS npe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the tile's report:

::

   PASS  mutants      2 of 2 items passed, 453 s
   all pass 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control pass 70 % (at least 70), 14 of 20 caught (0 others proved equivalent)
   lines pass 99.618 % (at least 90), 261 of 262 covered; not rtl/npe_beta.sv:17
   branches pass 99.115 % (at least 90), 112 of 113 covered; not rtl/npe_beta.sv:17 (case)
   PASS  power        3 of 3 items passed, 412 s
           note: activity is counted from 167.5 to 2215.5 ns of the run's 2495
   drop/VDD pass 0.53243 % (at most 1), 3.73 mV at clkbuf_leaf_7_clk (68.796, 47.79)

and from the top's:

::

   PASS  power        4 of 4 items passed, 334 s
           note: each npe_tile counts with the 17.23 mW of its own run
   drop/VDD pass 1.8434 % (at most 2), 12.9 mV at u_tile3 (483.517, 108.534)
   drop/VSS pass 1.4364 % (at most 2), 10.1 mV at u_tile3 (483.421, 108.335)
   PASS  levels       1 of 1 items passed, 0 s

The survivors that remain are listed here, since no pending row is left. In the
control draw: the row constant of the rotation's input delay line (92) and five
clock-gate reset terms (94, 98, 102, 104, 108). A trace of the tile's ports over
the top's twelve runs in release 1.0's work showed that five of them change only
``tap_coef`` in cycles without ``tap_valid`` after a reset, which the interface
leaves open, and that the reset term of the boundary's input delay stage 5 (94)
changed no port at all. In the draw over all modules: a saturation term of the
rotation's input sum that no legal input reaches (3, the same code that the
coverage exclusion in ``npe_rotate_sum`` names), and the test enable of one
scheduler clock gate inverted (16), which loads a metadata register in cycles
where nothing reads it.

The tile's power at its own workload is 17.23 mW, where release 1.0 gave 8.01
mW. The old figure averaged the top's workload run over all of its 5,716 ns
(45.8 nJ), of which the tile works at its full rate for the 2,048 ns of the
steady window that the top's bench prints. The new one is the tile's own
steady part alone, 35.3 nJ in 2,048 ns at one update every four cycles. The top
counts each tile with that figure, so its power is 207.7 mW (run 20: 134.0) and its IR drop 1.84% on VDD and 1.44% on VSS, against
the limit of 2.0% (run 20: 1.31% and 1.25%). The worst point moved from the
context SRAM ``u_ctx_ram3`` at the die's south-east corner (521.2, 25.6 um) to
tile 3 (483.5, 108.5 um).

The layouts repeated run 20 exactly at 8 threads: the netlists, DEFs, tile GDS,
the tile's LEF and Liberty views are identical byte for byte to run 20's, and
the top's GDS differs only in its header's date (KLayout's layout comparison
reports the two equal). Every slack, cell count, area, share and flat-timing
figure below is run 20's.

.. list-table:: Release 1.0 (run 20) against release 1.1 (run 22)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 20 (0b7ea1d)
     - Run 22 (7b9d521)
   * - Tile verdict, whole run and release bars
     - OPEN, FAIL (control mutants)
     - PASS, PASS
   * - Top verdict, whole run and release bars
     - OPEN, FAIL (levels)
     - PASS, PASS
   * - Tile mutants, all and control
     - 27 of 30, 13 of 20
     - 28 of 30, 14 of 20
   * - Tile coverage, lines and branches
     - 100% and 100% (top's bench)
     - 99.6% and 99.1% (own bench)
   * - Tile power at TT
     - 8.01 mW (top's workload, whole run)
     - 17.23 mW (own workload, steady part)
   * - Tile IR drop, VDD and VSS
     - 0.46% and 0.38%
     - 0.53% and 0.44%
   * - Top power at TT, IR drop VDD and VSS
     - 134.0 mW, 1.31% and 1.25%
     - 207.7 mW, 1.84% and 1.44%
   * - Setup and hold (ps), tile at SS and FF
     - +40.5 and +13.8
     - +40.5 and +13.8
   * - Setup and hold (ps), top at SS and FF
     - +69.9 and +3.3
     - +69.9 and +3.3
   * - Flat insertion and skew, SS (ps)
     - 501.8 and 99.4
     - 501.8 and 99.4
   * - Flat insertion and skew, FF (ps)
     - 345.8 and 81.2
     - 345.8 and 81.2
   * - Hold buffers, tile and top
     - 4.84% and 1.98%
     - 4.84% and 1.98%
   * - SLVT share, tile and top
     - 1.34% and 1.96%
     - 1.34% and 1.96%

Flat timing of both levels (``make flat-timing``), as in run 20:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          40.5     144.8      35.2      35.7      501.8      99.4   57235
   func   FF         319.0     533.6       3.3      18.9      345.8      81.2   57235
   shift  SS        4247.5    9144.8      48.8      61.7      501.5      99.2   57235
   shift  FF        4547.1    9533.6       9.9      27.0      341.3      74.5   57235
   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 40.5 (crossing 144.8), hold 3.3 (crossing 18.9), insertion 501.8, skew 99.4 ps

The project's own checks (``make project-checks``) all pass, and each fails on
its bad input:

::

   SHARES PASS: npe_tile build/npe_tile/final.def, SLVT 1.34% (at most 35%), hold buffers 4.84% (under 8%)
   SHARES PASS: npe_top build/npe_top/final.def, SLVT 1.96% (at most 35%), hold buffers 1.98% (under 8%)
   SCAN FLUSH PASS: npe_tile, 6 chains of 1148 to 1150 flops, 0 failed
   SCAN FLUSH PASS: npe_top, 52 chains of 225 to 1150 flops, tiles as chain models of their traced lengths, 0 failed
   RESET X PASS: 400 cycles after the resets, every control output known
   HANDOFF SDC PASS: npe_top_ff.func.sdc, 338 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 330.1 ps, hold 10.1 ps
   hand-off SDC: 6 files match the sign-off SDC's port slacks
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF
   ...
   LIBERTY CHECK FAIL: 1 port figures beyond 10.0 ps at SS
   Liberty check fails on a bad input, as it must
   project checks passed

``make signoff`` took 4,927 s and returned 0.

The release bars (``signoff run ... --release``), on the same build after the
recording run, pass at both levels; the recorded figures in ``runs/signoff.csv``
are this run's:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS npe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release tile 444.91 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release top 2042.58 s

What is thin or unchecked
-------------------------

The control mutants meet their bar exactly (14 of 20), so one more survivor in
a later draw would leave the tile open again. The flat skew at SS (99.4 ps
against 100) and the top's hold at FF (+3.3 ps) are run 20's and as thin as
they were. The top's IR drop rose to 1.84% with the tiles at their full-rate
power, 0.16 points under its limit. The top's own power still comes from its
workload run as a whole, without a window, as in release 1.0, so the top's own
cells (3.7 mW) are counted over the feeder's fill too. The SRAMs' power is an
estimate, as before.

Hand-off
--------

``make handoff`` gathered 24 files into ``build/handoff``. Their checksums are
run 20's, except the top's GDS, whose header holds the date of writing, and the
six SPEF files, whose ``*DATE`` line does; without those lines the files are
identical to run 20's.

::

   4ee17066fe77911b01951237959fae267e5abc973e5ed5a99651f542bc892041  npe_top.v
   bb57e95878e4a283798f1037ab7731d234d1221ae69a8a2212b6b49b1268d0a4  npe_top.gds
   1c042bf588e65e187d1e6a82a5e962e59a1d4c9e53ab0cc7e523dbb8afc666e0  npe_top.lef
   9d3b54820a4b91f7eadf0efa47e2ca9fca6f091d76e0aedaf3001829e12823ec  npe_top_ss.func.sdc
   2cb4b708ed55abcc6320ec8763c6b9b0087b2366863f7c222551694ebfebc12a  npe_top_ss.shift.sdc
   e253afe2210747f4d2dad80e59447c5933144bde6f6b4b4a3b080c5c7bc35597  npe_top_tt.func.sdc
   7a84963b7ba1c768a94d2109d706f43b68bb83bdbd6ff0b36bd79f2e1a0b30a6  npe_top_tt.shift.sdc
   c642ee71d880d6461130f0e702c4121f5975f300e524932abc37fcd2630a8db7  npe_top_ff.func.sdc
   461f4bef007b021075749e2a917cfbb39663a36e96a7e75aa909e5c12df71e61  npe_top_ff.shift.sdc
   138dba47332107c29e3403e0b8dc68d43f76bc460e25a63daae2bbe6d148c742  npe_top_ss.lib
   aa9b6ac5f39120033809c5aa650016ae5769760ee26c672140c46e53c9c46977  npe_top_ss.spef
   c1a3e288b821fcece463ca5b8b03a8d1e18e8128a57f760c4c534888c1eb8494  npe_top_tt.lib
   aa9b6ac5f39120033809c5aa650016ae5769760ee26c672140c46e53c9c46977  npe_top_tt.spef
   fa2032e0d24e38d71ca1c45eaedd0f995b6ec746a94a75885009b453589c928d  npe_top_ff.lib
   aa9b6ac5f39120033809c5aa650016ae5769760ee26c672140c46e53c9c46977  npe_top_ff.spef
   698325a6c9de368f319c2652cd9dd55b2906c897edd84ecc10066ee1294e9969  npe_tile.v
   669eed4baad34e3ebc91d26430f58fddc959aa9fa97fbcc4b5fb8490d78ecaf6  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   a4cfcc0860b93957124ce137dde4de3cf9e6e92017893606fbce2a8d3de6c128  npe_tile_ss.lib
   1f1c5235534158d91d3a35adb4bbcd5226c1d9322da09f9dab23891c967d9650  npe_tile_ss.spef
   c98f146cb6021a70e7e58e330a04b7e68f5341be43a5a26e1070777598790132  npe_tile_tt.lib
   1f1c5235534158d91d3a35adb4bbcd5226c1d9322da09f9dab23891c967d9650  npe_tile_tt.spef
   1468839e282b88bf28692687a9aaa48efee25584ea461be0b2083e427369525f  npe_tile_ff.lib
   1f1c5235534158d91d3a35adb4bbcd5226c1d9322da09f9dab23891c967d9650  npe_tile_ff.spef
