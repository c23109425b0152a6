========================================================
Release 2.0: release 1.3's function with spare cells
========================================================

Release 2.0 is release 1.3's function built again from the RTL, with spare
cells designed into both levels so that a later change can be made in metal
alone. ECO 1 (the quiet tap bus) is folded into the RTL and the top-level
testbench, the tile's and the top's layouts are made anew from the sources
with the spares placed and fixed before global placement, and the ports, pins,
pin order, outlines, clocks and targets stay release 1.3's. Run 32 is the
development of the spare plan and its layouts in a working build (commits
e5b2f12 to 6839812), run 33 a first release run from a clean checkout of commit
6839812, stopped when the Liberty check failed at ``det_tap_pattern[9]``, and
run 34 the release run from a clean checkout of commit 5d8578c with an empty
build folder.

Run 34 made release 2.0: the tile and the top each give SIGNOFF PASS, every
project check passes, the clock aim of release 1.2 holds (flat skew 85.0 ps at
SS and 80.0 ps at FF), and the release bars pass on both levels (tile 28 passed, top 30 passed).

The fold
--------

Commit e5b2f12 applies release 1.3's two patches, unchanged, to
``rtl/npe_tapbus.sv`` and ``tb/npe_tb.sv``; it is the only RTL change and the
new RTL freeze. The specification and the interface describe the idle value as
the block's own behaviour. ECO 1's design file, sign-off configuration, layout
script, patches, digest rules and make and CI steps have left main (commit
563f7bc and the tool commit 8b61b63); commit 4e0f757 builds release 1.3 and
commit df49e67 release 1.2. ECO 1's own checks are checks of the design, each
with its bad input, in ``make signoff`` and CI: the four-state reset run with
the idle value from cycle ``q + 2`` (``reset-x``, ``reset-x-idle-bad``) and the
tap bus alone under random updates and resets with its delivery scoreboard
(``tapbus-idle``, ``tapbus-idle-bad``, ``tapbus-delivery-bad``).

The bench's diff against release 1.3's patched bench (``tb/npe_tb.sv`` of
commit e5b2f12, which equals release 1.3's ``build/eco1/tb/npe_tb.sv``) is the
head run's timed ring writes of commit 99f0a41 (below): a stretch of one ring
low phase, a task that writes ``FORGET_K`` to another value and back ahead of
each load point, and the end-of-run check that every load point got its write.
No check was removed or loosened; ``tb/npe_tile_tb.sv`` and
``tb/npe_ring_master.sv`` are unchanged.

The spare plan
--------------

The specification's Spare cells section gives the plan: unit groups beside each
control unit (25 spares and 2 ties), a bus group in each tap lane's band (28
AND gates, 2 OR, 2 NAND, 2 inverters, a strong buffer), spread groups over the
rest of each core (13 spares and 2 ties) and, at the top, field groups without
flops in the open rows. ``flow/spare_plan.py`` turns each level's groups into
planned sites (``flow/npe_tile/spare_sites.txt``, ``flow/npe_top/spare_sites.txt``);
the flow creates the spares after the scan swap, fixes them, ties their inputs
to their group's own tie cells and leaves their outputs open; the spare flops
hang on the clock tree and stay off the chains. ``flow/check_spares.py`` checks
every planned spare on each level's DEF.

Counts per region, from ``make spares`` on run 33's final layouts (the tile's are run 34's too; run 34's top differs in its own cells only, 1,882.2 um2 against 1,881.0):

::

   npe_tile: 648 spare cells in 40 groups, 80.2 um2, 1.27% of 6329.5 um2 of the level's own cells
   utilization 0.569 without the spares, 0.576 with them
   region      groups    AND2x2   AO22x1  AOI21x1  BUFx12f    INVx2  NAND2x1   NOR2x1  OAI21x1    OR2x2   SDFHx1  TIEHIx1  TIELOx1
   backsub          1         2        2        2        1        4        3        3        2        2        4        1        1
   context          1         2        2        2        1        4        3        3        2        2        4        1        1
   core            36        36       36       36        0       72       72       72       36       36       72       36       36
   queue            1         2        2        2        1        4        3        3        2        2        4        1        1
   scheduler        1         2        2        2        1        4        3        3        2        2        4        1        1
   largest distance from a flop to a group: 12.4 um (u_vec_reg.q[59]$_DFF_P_), over 6898 flops
   SPARES PASS: 648 planned, 0 misses

::

   npe_top: 766 spare cells in 46 groups, 83.1 um2, 4.42% of 1881.0 um2 of the level's own cells
   region      groups    AND2x2   AO22x1  AOI21x1  BUFx12f    INVx2  NAND2x1   NOR2x1  OAI21x1    OR2x2   SDFHx1  TIEHIx1  TIELOx1
   channel         10        10       10       10        0       20       20       20       10       10       20       10       10
   context          1         2        2        2        1        4        3        3        2        2        4        1        1
   counters         1         2        2        2        1        4        3        3        2        2        4        1        1
   ctxram           8         8        8        8        0       16       16       16        8        8       16        8        8
   dispatch         1         2        2        2        1        4        3        3        2        2        4        1        1
   feeder           1         2        2        2        1        4        3        3        2        2        4        1        1
   north            9         9        9        9        0       18       18       18        9        9        0        9        9
   ring             1         2        2        2        1        4        3        3        2        2        4        1        1
   south            9         9        9        9        0       18       18       18        9        9        0        9        9
   tapbus           1         2        2        2        1        4        3        3        2        2        4        1        1
   tapbus_lane      2        56        0        0        2        4        4        0        0        4        0        2        2
   west_north       1         1        1        1        0        2        2        2        1        1        0        1        1
   west_south       1         1        1        1        0        2        2        2        1        1        0        1        1
   largest distance from a flop to a group: 59.7 um (u_ctx.ctx_ram_addr[47]$_DFF_P_), over 2280 flops
   SPARES PASS: 766 planned, 0 misses

The tile's spares add 80.2 um2 (1.27% of its own cells) and take the starting
utilization from 53.0% to 53.7% at global placement in the same outline
(release 1.3 started at 52.8%). The top's add 83.1 um2 (4.42%). Every flop has a
group within 12.4 um in the tile and 59.7 um at the top (bounds 15 and 60 um).
By the timer at TT the spares leak 0.08 uW in a tile and 0.10 uW at the top, and
their flops' clock pins take about 163 uW in a tile and 130 uW at the top, at
the timer's default activity (not the workload's).

The pictures ``doc/images/npe_tile_spares.png`` and
``doc/images/npe_top_spares.png`` (``make pictures``, from run 34's final DEFs)
mark every spare in green.

.. image:: ../doc/images/npe_tile_spares.png
   :alt: The routed tile of run 34 with its 40 spare groups highlighted: four unit groups and a grid of 6 by 6

.. image:: ../doc/images/npe_top_spares.png
   :alt: The routed top of run 34 with its 46 spare groups highlighted along the channels, over the context SRAMs and in the strips

Run 32: development
-------------------

Run 32 made both levels again and again in the working build while the plan
and the flow took shape. Each line below is one layout of the level; the skew
figures are those that the balance foretells from its tables (flow extraction),
and the flat figures at the end are the sign-off command's.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Trial
     - Change
     - Result
   * - a
     - First plan: tile 4 unit and 36 spread groups, top 6 unit and 25 spread
       groups (grids over the strips at 90 um); spare flops on the tree
     - Tile routed, setup +30.7 ps at SS in the flow; the tile's own spread
       (latest late less earliest early, derates in) 49.7 ps against 45.2 ps
       in release 1.3; top balance 99.9 to 90.0 ps. The top failed the spare
       check: a context register 85.2 um from the nearest group
   * - a'
     - Tile with the spare flops' clocks tied off (scratch copy)
     - Register latency 212.5 ps mean at SS against 202.7 ps on the tree,
       spread 13.6 ps against 13.4 ps: no better, so the flops stay on the tree
   * - a''
     - Tile with the tree builder's skew limit at 10 ps in place of 15 (scratch)
     - The same tree to the tenth of a ps: the limit does not bind
   * - b
     - Top: groups over each context SRAM, 45 um grids, bus groups
     - Every flop within 33 um; balance 103.3 to 90.9 ps; the register tree
       spread over 25.8 ps at SS (14.9 ps in run 27): spare flops in open rows
       got leaves of their own, one leaf of spares alone at 507.2 ps late
   * - c
     - Tile balance after routing (new); generator that places each cell on
       the nearest free sites (the review's S2); 28 AND gates in a bus group
     - Tile 47.4 to 46.5 ps; top 98.6 to 93.5 ps with two swaps, setup +26.9
       ps at ``u_feeder.in_dec_hit`` (an input path through three hold buffers;
       three groups crowded the feeder's registers). On the same tables the
       balance reached 86.0 ps once it took gains of 0.1 ps and moved the
       groups at an extreme together
   * - d
     - Top: field groups (no flops) in the open strips, the channel's grid east
       of the tap bus, the balance's least gain 0.1 ps
     - Balance 96.3 to 87.8 ps, setup +59.4 ps; a context register in the
       channel between tile columns 1 and 2 54.6 um from a group. Sign-off on
       it: structure failed on the ``[[allow]]`` of ``det_tap_pattern[9]``,
       which the fold made no longer constant (removed); equiv, rtl, gatesim,
       clocks, constrained, crossings and placement passed
   * - e
     - Top: field groups halfway along the three channels between tile columns
     - Every flop within 32.3 um, but balance 104.1 to 92.3 ps: taken out, and
       the top's distance bound set at 60 um
   * - f
     - Pins placed from release 1.3's pin lists (until then the pin placer had
       moved 373 of the tile's 438 and 224 of the top's 228 pins)
     - Tile 47.9 to 46.7 ps; top 93.5 to 86.2 ps; sign-off found one shift
       hold end at -1.2 ps at FF (``scan_in[48]`` to a top register): slew
       repair had put two buffers on the long wire from the frozen pin, and the
       scan delay line looked through one buffer only
   * - g
     - The delay line finds the first register through any number of buffers
     - Top balance 94.4 to 87.8 ps; sign-off setup +42.9 ps, hold +13.6 ps at
       the top, tile +36.2 and +10.2 ps; flat timing below

Flat timing of trial g on the sign-off command's parasitics:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          36.2      72.1      38.4      86.9      520.7      87.8   57995
   func   FF         296.5     518.7      10.2      28.4      359.7      83.5   57995
   shift  SS        4219.0    9072.1      51.8     122.5      520.7      87.6   57995
   shift  FF        4530.2    9518.7      15.9      28.9      357.7      77.3   57995

Trial g's flow files are commit 6839812, from which run 33 starts.

Why the balance moved so much: the top's balance can only swap threshold
flavours of clock cells, so what it reaches depends on how the tree builder
happened to lay out the register tree and where the trunk trim put the tile
pins. Every change of the top's placement (a group, a pin, a buffer) gave a new
tree, and trials b to g foretold 86.0 to 93.5 ps after the balance from 93.5 to
104.1 ps before it. The tile balance (new) takes 1 to 2 ps off the tile's own
spread, and the least gain of 0.1 ps with moves of the extreme groups together
lets the top's balance use many small swaps (26 in trial d, 6 in trial g). No
trial was chosen among equals: each change has the cause given above, and the
one change taken out again (trial e) is listed with its figures.

Review
------

One reviewer with no part in the plan or the fold read the requirements, the
specification's spare plan, the fold, the flow scripts and the first routed tile
and top with spares, and worked two metal-only changes through on paper. Its
findings are design review rows S1 to S9: the first routed top failed the
distance check and the generator dropped grid points without a word (serious;
groups over each context SRAM, field groups in the strips, the plan lists what
it leaves out, and the check runs on the routed top), a ring group split over
two rows 30 um apart, a bus group two AND gates short of ECO 1, a weak clock
test in the check, no rule for used spares, shares diluted by the spares, spare
flops on leaves of their own, no reset on a used spare flop, and a bad input
that read another file (all minor). The reviewer found that no later stage
moved, resized or removed a spare or a tie, that the tile's equivalence
(the project's own recipe) passed with the spares, that the fold equals
release 1.3's patches, and that nothing in ``tb/`` was loosened. The two
changes on paper: two gates beside the ring registers fit in the ring group,
and ECO 1 fits in metal alone with the bus groups (28 AND gates, a buffer and an
OR gate a lane) and a buffer of the feeder's group for ``det_tap_pattern[9]``.

Tests for the mutation survivors
--------------------------------

The fold changed the top's RTL, so the sign-off command's draw was taken again
on the folded RTL before the bench changed (``--only design,bench,mutants``):
the top caught 26 of 30 and 16 of 20 in control logic (one more proved
equivalent), with release 1.3's eight survivors under new numbers, and the tile
28 of 30 and 14 of 20. Two survivors are now killed by runs of the bench that
the sign-off command runs:

- Top: the ring node's ``config_pending`` kept at 1 after a configuration
  starts. The ring side then sends the configuration again every three ring
  cycles, and a ring write that lands on the same ring edge as one of these
  sends is staged about 64 ns after its byte 3 instead of 24 ns. The head run
  now writes ``FORGET_K`` to another value and back before each of its five
  head switches, with byte 3 61.5 ns before the copy edge, in ring-cycle
  residues 0, 1, 2, 0, 1, and the switch must take the value written last; the
  generator marks each load point in the stimulus (bit 39). The mutant fails
  the head run (``ERROR pattern 6 update 1228: taps f1e23c, expected f2023c``);
  with six ring phases and drifts the design passes and the mutant fails each
  time.
- Tile: the rotation's negative saturation at 24 bits stuck
  (``npe_rotate_sum.sv:155``). The context run now loads four factors at full
  range and sends one vector each, which saturates the passed input and entry
  (1, 2) both ways; the mutant fails it (``ctx_wdata 0004c6..., expected
  7fffff...``). The tile's coverage exclusion that said this saturation never
  acts is removed; the tile's coverage passes without it.

For the other fourteen the argument that no input sequence at the level's ports
can tell them from the design, worked from the RTL and not run as a proof:

- Pipeline banks that load more often or skip their reset load (top: a
  scheduler metadata bank's clock-gate enable stuck at 1 in tile 7, and the
  ``~rst_n`` terms of three tile clock-gate enables; tile: a clock gate's test
  pin inverted and five ``~rst_n`` terms). Every reader of such a bank is
  qualified by the valid of the next stage, which moves one stage a cycle and
  which reset clears, so an extra or missing load changes the bank only in
  cycles in which nothing reads it.
- Tile: rotation position 2 also active for row 1. Row 0's results keep their
  values, since each operation carries its own through the delay lines; for
  row 1 the register file ignores the unit's outputs and back-substitution
  drops them, and its passed input feeds a unit that is idle in row 2.
- Top: the tap bus's ``insert`` stuck at 1. The tap bus and every tile keep the
  same phase after any reset, so a tile's taps always arrive in the cycle just
  before an insert cycle, and forcing the insert changes nothing at the ports.
  The tap bus run, which drives taps in any cycle, kills it (a project check).
- Top: the configuration's clock-gate reset term stuck at 0. Only the first
  reset cycle differs, and the tiles keep the value loaded at their last reset
  edge, which for any reset of three cycles or more (the specified minimum is
  about 60) is the reset value.
- Top: tile 7's ``busy_slots`` without reset. The stale count is at most 3 and
  runs out by ``r + 18``; the earliest vector that reaches tile 7 (column 3)
  after a reset arrives at ``r + 14`` and cannot issue before ``r + 18``. In
  columns 0 to 2 the same mutant would be seen.

Run 34's draws, with the new bench: the tile caught 29 of 30 and 14 of 20 in
control logic (survivors 16, 92, 94, 98, 102, 104 and 108, design review M3 and
M4), and the top 27 of 30 and 16 of 20, one more proved equivalent (survivors
8, 12, 25, 94, 95, 99 and 103, the same names as release 1.3's less the ring
node's ``config_pending``).

Run 33: the first release run, stopped
--------------------------------------

Run 33 started at 18:13 UTC from a clean checkout of commit 6839812 with an
empty build folder (``make signoff THREADS=8 SIGNOFF_ARGS=--record``). Its
layouts equal trial g's. Both levels gave SIGNOFF PASS (tile 27 passed, top 29
passed), and the project checks passed flat timing (the table of trial g, to
the tenth of a ps), the shares, the spares, the spare plans, the pins against
release 1.3's, both scan flushes, the four-state reset run, the tap bus run and
all six hand-off SDCs. The Liberty check then failed:

::

   corner quantity               ports  model - flat (ps)  worst port
   SS     late clock to output      69             +391.4  det_tap_pattern[9]
   SS     early clock to output     69              -15.3  det_tap_pattern[9]
   FF     late clock to output      69             +140.6  det_tap_pattern[9]
     miss: SS det_tap_pattern[9] late clock to output: 1197.6 ps in the model, 806.1 ps flat (+391.4)
   LIBERTY CHECK FAIL: 3 port figures beyond 10.0 ps at SS, FF

The cause is the one that release 1.3's ECO met on the routed top (run 28).
Synthesis of the RTL drives ``det_tap_pattern[9]``, which equals
``det_tap_valid[1]``, by a buffer that reads ``det_tap_valid[1]``'s port net,
and the timing model writer follows that path from one port's net to the other
port. In release 1.3 the ECO script took the buffer's input from ahead of the
port buffer by hand; in release 2.0 the top's global routing stage does it for
any cell that reads one output port's net and drives another port (commit
5d8578c, one load moved). The dev build with that change passed the Liberty
check (every figure within 8.0 ps; ``det_tap_pattern[9]`` within 1.2 ps), and
run 33 was stopped at 19:28 in its clock balance check; its remaining project
checks, hand-off and release bars did not run.

Run 34: release 2.0
-------------------

Run 34 started at 19:28 UTC from a clean checkout of commit 5d8578c with an
empty build folder (``/var/cache/npe-rel20.sh``: ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, ``make handoff``, then ``signoff run ... --release`` on
both levels). The tile is trial g's to the tenth of a ps; the top differs by
the one load moved off ``det_tap_valid[1]``'s port net, and its balance took
the skew of its tables from 97.8 to 85.0 ps at SS with nine swaps. The make
signoff step took 84 min (5,064 s), with rc 0, and ``make handoff`` rc 0.

- ``npe_tile``: SIGNOFF PASS, 27 passed. Release bars: SIGNOFF PASS, 28 passed (8.0 min).
- ``npe_top``: SIGNOFF PASS, 29 passed. Release bars: SIGNOFF PASS, 30 passed (29.0 min).
- Project checks: ``project checks passed``: flat timing, shares, spares, spare plans, pins, both scan flushes, the four-state reset run, the tap bus run, the six hand-off SDCs, the Liberty check (every figure within 8.0 ps at SS and 4.9 ps at FF) and the balance's repeat, and every bad input failed as it must (15 copies).

Flat timing on the sign-off command's parasitics:

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          36.2      70.6      38.4     118.9      512.3      85.0   57995
   func   FF         304.8     518.2      10.2      30.8      353.9      80.0   57995
   shift  SS        4248.0    9077.0      51.8     120.5      512.3      84.8   57995
   shift  FF        4542.3    9518.2      15.2      30.8      351.9      73.7   57995
   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 36.2 (crossing 70.6), hold 10.2 (crossing 30.8), insertion 512.3, skew 85.0 ps

Against release 1.3 (run 31):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 31 (release 1.3)
     - Run 34 (release 2.0)
   * - Setup at SS, sign-off: tile, top; flat
     - +38.7, +62.0; +38.7 ps
     - +36.2, +58.5; +36.2 ps
   * - Hold at FF, sign-off: tile, top; flat
     - +12.1, +15.1; +12.1 ps
     - +10.2, +12.7; +10.2 ps
   * - Flat skew, func SS and FF; shift SS and FF
     - 86.3, 78.8; 85.8, 73.6 ps
     - 85.0, 80.0; 84.8, 73.7 ps
   * - Flat insertion at SS and FF
     - 507.3, 346.8 ps
     - 512.3, 353.9 ps
   * - Power at TT: block; each tile; the top's clock
     - 201.7; 16.20; 1.97 mW
     - 203.7; 16.42; 2.26 mW
   * - IR drop, VDD and VSS: tile; top
     - 0.29, 0.31%; 1.75, 1.36%
     - 0.35, 0.32%; 1.77, 1.38%
   * - Hold buffers (share of cell area): tile; top
     - 3.77%; 4.10%
     - 3.73%; 5.03% (spares aside)
   * - SLVT share of cells: tile; top
     - 0.94%; 1.53%
     - 0.93%; 1.92% (spares aside)
   * - Placed cells: tile; top's own
     - 40,181; 15,421
     - 40,062 and 648 spares; 15,367 and 766 spares
   * - Tile utilization, routed (cell area over core area)
     - 56.9%
     - 56.9% without the spares, 57.6% with them
   * - Spares: area; leakage at TT (timer)
     - none
     - tile 80.2 um2, 0.08 uW; top 83.1 um2, 0.10 uW
   * - Mutants caught: tile; top
     - 28 and 14; 26 and 16
     - 29 and 14; 27 and 16
   * - ``det_tap`` worst output setup at SS; hold at FF
     - +198.9 (``det_tap_valid[0]``); +66.6 ps
     - +199.5 (``det_tap_valid[0]``); +61.5 ps

The clock aim of release 1.2 holds: flat skew at most 90 ps at SS and FF in
both modes, flat hold at FF +10.2 ps (at least +5), flat setup at SS +36.2 ps
(at least +30), and the balance repeats on its own result (the final layout within 0.1 ps of the foretold skew (85.1 against 85.0 ps at SS, 80.0 against 80.1 ps at FF), and a second pass finds no swap). Both
abstracts keep release 1.3's pins (``make lef-pins``: 438 and 228 pins, none
differ), and the dies are release 1.3's.

Hand-off checksums (``build/handoff/SHA256SUMS`` of run 34):

::

   bed793327afd0e1cc95298bdd3d28a2518569af890fcca090c78eda0529e5638  npe_top.v
   8e8ae53dc793b7c92f614dcb0dba0f029f62c81e8c97be154411116958f75a20  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   ebfdc550f5248a0f4c6da59d210a0e425672493f790cde0e1a9e69dbccc7888f  npe_top_ss.func.sdc
   3a925f13869082ad73fe9d2960545b9da8b33a1e17bacfa0a45daef3aa464018  npe_top_ss.shift.sdc
   acdc8fc7cb70f3025e8932ee2c3456d3cfee347ecebc7add648bd82ba011fc70  npe_top_tt.func.sdc
   b81878ad46a3ec901548a9c8540294b589b5627bd09814b4c7e179c770b4ed6e  npe_top_tt.shift.sdc
   9e423f8a87d55902252326d89d13029cc80491d29f7755e96dea887b881df076  npe_top_ff.func.sdc
   19776a716c38c3fe07f5f2a80532d15cc147b0f6957942aecc1d11aa5a3d8042  npe_top_ff.shift.sdc
   416cab4f2dbe93b0db0c5bc011428055c2c074b9b94bce89207e7c78a5512117  npe_top_ss.lib
   24ae265eb6e40da7f8e0918601600b57b9b037132697a8c74b490580a05ca7c1  npe_top_ss.spef
   16d73ba1d3ea73fade125e4e9fd774c7b1c6643f23c9857d51b06d94e1de903b  npe_top_tt.lib
   24ae265eb6e40da7f8e0918601600b57b9b037132697a8c74b490580a05ca7c1  npe_top_tt.spef
   67b8ce8573281a4657ed74341a4f94c15a538149ef66457cc4a37d9ddf2cd4f4  npe_top_ff.lib
   24ae265eb6e40da7f8e0918601600b57b9b037132697a8c74b490580a05ca7c1  npe_top_ff.spef
   15bd66098e08518da9ed70f99bf510667633938217c68022ff29552b4407250f  npe_tile.v
   cb4a757aceccbb5ae54649132fc5f42fef226c063642102ee7ce236f8fd3a05e  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   b15241b80e2d10891eff33af3f97a55683cc7e4f37ad887c654f6f20094fcb17  npe_tile_ss.lib
   ab84cfd0ed11afea54d62ed541cfbf1d3aee408a08ef89807b6d9d7738716da7  npe_tile_ss.spef
   271863a63959b4fe0cfb8d7ca8b10db9699590f12460d457cb75224175448b2d  npe_tile_tt.lib
   ab84cfd0ed11afea54d62ed541cfbf1d3aee408a08ef89807b6d9d7738716da7  npe_tile_tt.spef
   63bb5b964b4da82ab3e36aa6b281baddd82882b33c1bf3e071471dcb51c9a08c  npe_tile_ff.lib
   ab84cfd0ed11afea54d62ed541cfbf1d3aee408a08ef89807b6d9d7738716da7  npe_tile_ff.spef

What failed or went unchecked
-----------------------------

- Run 33 failed the Liberty check at ``det_tap_pattern[9]`` and was stopped
  (above); the fix is commit 5d8578c, which run 34 built.
- No metal-only change has been run on release 2.0. The guide in the
  integration notes and the two changes worked through by the review (two
  gates beside the ring registers, and ECO 1) are on paper, and so is whether
  the ``clock_tree`` keep of a ``[frozen]`` table accepts a rewired clock-gate
  enable. The spare check's list of used spares has run on no change.
- A spare flop has no reset; a change that uses one must add it as logic, and
  the four-state reset run reads the RTL, so such a change needs a four-state
  run of its netlist, which the project does not have yet.
- The top's farthest flop stands 59.7 um from a group, against a bound of 60 um
  set after trial d (54.6 um); field groups in the channels between tile
  columns would bring it to about 33 um but moved the balance above the aim in
  trial e.
- The fourteen survivors' arguments (design review M3 and M4) are reasoned from
  the RTL; the sign-off command's proofs gave up on them, and no proof of our
  own was run. The tile's control mutants still meet their bar exactly (14 of
  20).
- The spare flops' and spares' power figures by the timer use its default
  activity; the sign-off power of the workload is the block's measured figure.
  SRAM power stays an estimate, as in release 1.3.
- The hold-buffer share of the top rose from 4.10% to 5.03% (limit 8%), and
  the top's setup at SS in sign-off from +62.0 to +58.5 ps; neither was traced
  to a cause beyond the new placement.

