====================================
Release 1.3: ECO 1, a quiet tap bus
====================================

Release 1.3 is the block's first engineering change, made on release 1.2's
routed top (run 27) in the form that the requirements give for one. From
release 1.3 on, every field of a tap lane reads 0 in every cycle in which the
lane's ``det_tap_valid`` is 0, from cycle ``q + 2`` of a main reset on, so the
bus to the detector toggles only when it carries an update and lane 1's pattern
bit 4 no longer sits at 1. The RTL (f9c17bd), constraints, flow stage scripts
and both testbenches of release 1.2 are unchanged, and ``make`` still builds
release 1.2 to run 27's files. The RTL change and the one added bench check are
patches in ``eco/eco1`` that the build applies to copies, the layout change is
``flow/npe_top/eco1.tcl`` on release 1.2's final database, and the ECO top has
its own sign-off configuration, ``signoff/npe_top_eco1.toml``. Run 28 was the
trial on a copy of run 27's build, run 29 the first release run, stopped on a
fault of the build rules, and run 30 a second release run that the session's
end cut short. Run 31, from a clean checkout of commit 4e0f757, made release
1.3: the tile, release 1.2's top and the ECO's top each give SIGNOFF PASS, the
release bars pass on the tile and the ECO's top, every project check passes,
and the ECO's targets are met.

The change and where the zeros are made
---------------------------------------

The last station of each lane (column 0, next to the west edge) drives the
ports through an inverter and the port buffers. Its bank now also loads in the
cycle after an update, and it loads zeros when no update arrives: the bank's
clock-gate enable gains ``station_valid[0]``, and its D input is the arriving
data with ``arrive_valid``, else 0. Bit 4 of a lane's pattern is the lane number
with the lane's valid.

We put the zeros at the D side. Run 27's sign-off gave the ``det_tap`` outputs
+226.6 ps of output setup at SS at worst (``det_tap_valid[0]``) against the
450 ps output budget, and +66.5 ps of output hold at FF (``det_tap_pattern[8]``).
Zeros after the registers would have put a gate on every output path and would
glitch when an update follows an idle cycle, since valid rises while held bits
fall. At the D side the gate sits on internal paths with +256.5 ps of setup at SS
and +23.8 ps of hold at FF (run 27), and it only adds to hold; the outputs keep
their paths from the registers.

Review
------

The plan (the specification's ECO 1 section and the RTL patch) was read by a
reviewer with no part in it, against the requirements, the interface's tap
outputs and main reset, and the plan. It found no functional fault in any reset
cycle (``q``, ``q + 1``, ``q + 2``, ``r + 1``, ``r + 2``), in scan shift, at the
lane bit or at the clock gate's latch, and worked hold at FF through the new
AND gate to about +80 ps. Its findings are design review rows E1 to E3: the
interface still described release 1.2's idle lanes (serious; the interface now
states the idle value, and the bench's check is written from it), the claim that
the output arcs stay (minor; ``det_tap_pattern[9]`` gains an arc and the
``det_tap_valid`` nets gain a load), and the claim about the capture cycle
(minor; with the lane's valid at 0 the bank's gate stays closed in capture, so
the idle value is defined from a main reset on).

The ECO script
--------------

``flow/npe_top/eco1.tcl`` reads release 1.2's final database and, by name:

#. finds each lane's ``station_valid[0]`` register, the bank's clock gate and
   the 28 station registers, and the buffers that drive ``det_tap_pattern[9]``
   and ``det_tap_valid[1]``;
#. adds, for each lane, one BUFx4 on the D net of ``station_valid[0]``
   (``arrive_valid`` with the reset), 28 AND2x2 in front of the station
   registers' D pins, and one OR2x2 at the clock gate's enable that also takes
   the lane's valid from the inverter on ``station_valid[0]``'s QN;
#. moves the input of ``det_tap_pattern[9]``'s port buffer from its tie cell to
   the net ahead of ``det_tap_valid[1]``'s port buffer (the tie cell stays, with
   no load);
#. locks every start cell, opens the router's incremental session, places the
   new cells beside their registers, routes the changed nets and runs the
   detailed router (``follow_edits``);
#. checks hold at FF on every new path and would add a delay cell at each end
   under the routed margin of 10 ps (none was needed: the worst new path has
   +36.2 ps at FF on the flow's extraction);
#. fills again, lists every net whose wiring changed although its pins did
   not (added after run 29), and writes the final database, DEF and
   netlist; the GDS merge, views and hand-off follow from the flow's own rules.

From its report (run 29)::

   start cells locked: 15361
   lane 0: valid u_tapbus.g_lane\[0\].station_valid\[0\]$_DFF_P_, next valid net _08755_, valid net net2024
   lane 1: valid u_tapbus.g_lane\[1\].station_valid\[0\]$_DFF_P_, next valid net _08759_, valid net net2025
   lane bit: _15287_ A from _10598_ to net3392
   cells added: 60
   nets whose pins changed: 124
   placement and routing of the edits: overflow 0.0 edges 0 violations 0 ...
   routed, new paths, FF/min: worst 36.2 ps at u_tapbus.g_lane[0].g_station[0].u_station_reg.q[5]$_DFF_P_/D
   hold cells added: 0

The 124 nets are the 60 new ones and the 64 start nets whose pins changed (56
old D nets, 2 enable nets, 2 next-valid nets, 2 valid nets, the tie net and
``net3392``). The router redid no other net: the final DEF's wiring, compared
net by net with release 1.2's, differs on those 124 nets alone, the sign-off
command's ``frozen`` check counts the same 124, and the script's own list, run
on the same layout, reads ``nets that the router redid beyond those whose pins
changed: 0``. The router's incremental session
takes out every filler and decap cell of the die, so the script fills again; the
``frozen`` check leaves fill out of its counts. The new cells stand in two
bands, lane 0 at x 73.2 to 97.2 um and y 164.7 to 168.2 um, lane 1 at x 73.2 to
96.8 um and y 168.8 to 172.3 um, in the channel west of the first tile column.

.. image:: ../doc/images/npe_top_eco1_area.png
   :alt: Both lanes' last stations with the added cells and their nets highlighted

Run 28: the trial
-----------------

Run 28 ran the ECO (commit 8ec585d) on a copy of run 27's build. The ECO top's
whole sign-off run passed every check but ``record``, which had no row yet for
the new configuration. The project's Liberty check on the ECO top failed at one
port::

   miss: SS det_tap_pattern[9] late clock to output: 1108.7 ps in the model, 762.9 ps flat (+345.8)
   miss: FF det_tap_pattern[9] late clock to output: 581.6 ps in the model, 446.6 ps flat (+135.0)
   LIBERTY CHECK FAIL: 2 port figures beyond 10.0 ps at SS, FF

In that version the lane bit's buffer hung on the net of the port
``det_tap_valid[1]`` itself, and the timing model's writer read the path that
runs from one output's net to another far too long. The script now takes the
net ahead of ``det_tap_valid[1]``'s port buffer (commit 0a70ec2), and the check
passed on the new layout; ``tools/README.rst`` records the finding. A run of the
sign-off command's timing, frozen, equivalence, structure, routing, LVS and
netlist-simulation checks on that layout then passed as well.

Run 29: the first release run, stopped
---------------------------------------

Commit 0a70ec2 was cloned with an empty build folder and built by ``make
signoff THREADS=8 SIGNOFF_ARGS=--record``. Release 1.2 came out as run 27's
files: the final DEF, netlist and synthesized netlist of each level and the
tile's GDS are byte for byte the same, and the top's GDS differs only in the
dates of its library and structure headers (2,118 bytes), which the GDS merge
of the top writes and the tile's leaves at zero. With those dates set to zero
the two top GDS files have the same SHA-256 (``flow/gds_digest.py``; ``make
release-1-2-digests`` now holds a build to ``runs/release_1_2.sha256`` and
fails on the ECO's top). All three sign-off runs passed::

   SIGNOFF PASS npe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS npe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

   npe_top_eco1  frozen  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
                         clock_tree 0 changes, placement 0 changes
                 figures cells_added 60, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 124
   npe_top_eco1  goals   cells_added 60 (at most 150), cells_removed 0 (at most 0),
                         cells_moved 0 (at most 0), nets_rerouted 124 (at most 191)
   npe_top_eco1  equiv   70 of 70 outputs, 2280 of 2280 registers' next states proved equal to the synthesised netlist
   npe_top_eco1  bench   12 runs BENCH PASS; gatesim: the synthesized and final netlists pass every run
   npe_top_eco1  mutants all 26 of 30 caught; control 16 of 20 caught (as release 1.2's top)

The project checks of release 1.2 passed, and flat timing of the ECO's top on
its sign-off parasitics gave run 27's figures::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          38.7      87.8      38.9      80.5      507.3      86.3   57235
   func   FF         296.9     516.6      12.1      32.5      346.8      78.8   57235
   shift  SS        4252.7    9087.8      53.0     123.2      507.1      85.8   57235
   shift  FF        4553.4    9516.6      16.3      46.7      344.6      73.6   57235

The shares, the scan flush and the four-state reset run of the ECO's top passed
too. The next check, the hand-off SDC, needed the ECO top's views, and the make
that the project checks nest for each check began to build the whole top again
from the patched netlist in the ECO's folder, towards a new clock balance and a
clock stage that would have written over the ECO's final database. The
options that were meant to hold that database (``-o``) reach the first
sub-make only: make passes command-line variables down, but no ``-o``. The run
was stopped there. In the ECO's folder the top's final database and clock
balance now have rules of their own that keep them as given (``ECO_BUILD``),
and a dry run of the ECO's project checks schedules only the views, the
hand-off SDCs and the tables of the final layout (commit 1020a72). The ECO top's
sign-off now runs beside release 1.2's project checks, which read none of its
files (commit 7624a59).

After the fix
-------------

The fixed rules were first run on a copy of run 27's build with the ECO made
again there (commit 7624a59): ``make eco1``, the project checks of the ECO's
top through its sub-make (``ECO_BUILD``), with run 27's tile sign-off and a
parasitics-only sign-off run of the ECO's top as their inputs, then ``make
handoff-eco1 eco1-lef-pins eco1-lef-pins-bad release-1-2-digests
release-1-2-digests-bad``. No stage of the top ran again, every check passed
and every bad input failed::

   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 38.7 (crossing 87.8), hold 12.1 (crossing 32.5), insertion 507.3, skew 86.3 ps
   SHARES PASS: npe_top build/eco1/npe_top/final.def, SLVT 1.53% (at most 35%), hold buffers 4.10% (under 8%)
   SCAN FLUSH PASS: npe_top, 52 chains of 225 to 1150 flops, tiles as chain models of their traced lengths, 0 failed
   RESET X PASS: 400 cycles after the resets, every control output known
   HANDOFF SDC PASS: npe_top_ss.func.sdc, 340 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 63.5 ps, hold 77.0 ps
   HANDOFF SDC PASS: npe_top_ff.func.sdc, 340 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 308.3 ps, hold 22.9 ps
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF
   CLOCK BALANCE REPEAT PASS: within 2.0 ps of the foretold skew, and a second pass gains at most 2.0 ps
   project checks passed
   == npe_top hand-off in build/handoff/eco1: 24 files
   LEF PINS PASS: 228 pins of npe_top compared, 0 differ
   DIGESTS PASS: 8 files of build against runs/release_1_2.sha256, 0 differ
   DIGESTS FAIL: 8 files of build/eco1 against runs/release_1_2.sha256, 4 differ
   digest check fails on a bad input, as it must

These are not the release's figures: the sign-off runs behind them were not
whole, and the build was not a clean checkout.

Before and after
----------------

Sign-off figures of release 1.2's top and the ECO's top, both of run 29; run 31
gave every figure of this table again, to the tenth of a picosecond and of a
milliwatt:

.. list-table:: Release 1.2 (run 27, the same in runs 29 and 31) against the ECO's top (runs 29 and 31)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.2's top
     - ECO's top
   * - Setup at SS, top (sign-off)
     - +62.0 ps
     - +62.0 ps
   * - Hold at FF, top (sign-off)
     - +15.1 ps
     - +15.1 ps
   * - Flat setup at SS, flat hold at FF
     - +38.7, +12.1 ps
     - +38.7, +12.1 ps
   * - Flat skew at SS and FF (func)
     - 86.3 and 78.8 ps
     - 86.3 and 78.8 ps
   * - Flat insertion at SS and FF
     - 507.3 and 346.8 ps
     - 507.3 and 346.8 ps
   * - ``det_tap_valid[0]``, output setup at SS
     - +226.6 ps
     - +198.9 ps
   * - ``det_tap_valid[1]``, output setup at SS
     - +251.2 ps
     - +240.8 ps
   * - ``det_tap_pattern[9]``, output setup at SS and hold at FF
     - constant, no path
     - +257.7 and +96.7 ps
   * - ``det_tap_coef``, worst output setup at SS
     - +255.8 ps
     - +255.1 ps
   * - ``det_tap_pattern``, worst output hold at FF
     - +66.5 ps (bit 8)
     - +66.6 ps (bit 8)
   * - ``det_tap_valid``, worst output hold at FF
     - +98.3 ps (bit 1)
     - +101.8 ps (bit 1)
   * - Power at TT (workload window), clock part
     - 201.7 mW, 1.965 mW
     - 201.7 mW, 1.965 mW
   * - IR drop, VDD and VSS
     - 1.752% and 1.357%
     - 1.752% and 1.357%
   * - Hold buffers, SLVT share
     - 4.11%, 1.54%
     - 4.10%, 1.53%
   * - Placed cells (own), cell area
     - 15,361, 1,903.8 um2
     - 15,421, 1,909.1 um2
   * - Synthesized cells
     - 7,027
     - 7,026 (the patched RTL)

``det_tap_valid[0]`` lost 27.7 ps of output setup because the inverter on its
register now also drives the OR gate at the lane's clock gate, about 20 um
away; lane 1's inverter sits closer to its gate. The power moved by 0.02 mW:
at two updates per cycle the lanes carry an update in most cycles, so the
zeros change little in the workload.

A metal-only version
--------------------

Release 1.2 has no spare cells, so this ECO placed new ones in free sites. A
metal-only version would have needed, already placed in each lane's band
beside its last station (x 73 to 98 um, y 164.7 to 168.2 um for lane 0 and
168.8 to 172.3 um for lane 1), 28 two-input AND gates, one buffer strong enough
for 28 loads and one two-input OR gate, 60 spare cells in all, with their
inputs tied. The lane bit needs no cell, only new metal to its buffer's input.

Run 30: the second release run, cut short
-----------------------------------------

Commit 7624a59 was cloned with an empty build folder and started with the
release script (``make signoff THREADS=8 SIGNOFF_ARGS=--record``, ``make
handoff``, then the release bars of the tile and the ECO's top) at 09:47 UTC.
It rebuilt release 1.2, made the ECO, and gave::

   SIGNOFF PASS npe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS npe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

with release 1.2's project checks passing beside the ECO top's sign-off. A
release run takes about three hours (five whole sign-off runs and the project
checks of two tops), and the session had to land before the rest could run:
the ECO top's project checks, the pin, bench and digest checks, the hand-off and
the release bars. The session's stop ended it, so release 1.3 is not made and
this record gives no hand-off checksums. The next release run starts from a
clean checkout of the last commit with the same commands.

Probes before run 31
--------------------

Three thin spots of the earlier runs were probed in scratch folders on the copy
of run 27's build with the ECO made in it (sources of commit 5c6e786), and each
led to a change that run 31 carries.

**Mutants of the new tap-bus code.** The sign-off command's mutation drew no
mutant in the ECO's new lines, so seven were made by hand in the patched tap bus
and run through the patched bench: the workload run, built with Verilator, and
the rst_both run (random start) in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Mutant
     - Change
     - Result
   * - m1
     - the last bank's enable without ``station_valid[0]``
     - killed: ``tap fields not 0`` at r + 380 (workload), r + 556 (rst_both)
   * - m2
     - the last station's D without the zeros
     - killed at r + 386 and r + 562
   * - m3
     - lane bit without the lane's valid
     - killed at r + 0 in both runs
   * - m4
     - lane bit with ``arrive_valid[0]`` in place of ``station_valid[0]``
     - killed at r + 382 and r + 554
   * - m5
     - zeros in the coefficient bits only
     - killed at r + 386 and r + 562
   * - m6
     - zeros in all but the top data bit
     - killed at r + 386 and r + 562
   * - m7
     - the last station's bank without its own reset clear
     - survived workload, rst_main, rst_ring, rst_both and streams, and the
       four-state reset run below

m7 differs from the design only when a reset's first edge finds an update
arriving at a lane's last station: the bank's gate is open in reset, so it
loads that update while its valid clears, and the lane shows the update's
fields with its valid at 0 in cycle ``q + 2``, against the specification. No
bench run resets the block at that moment. A run of the tap bus alone now
drives random updates and 484 random resets of 1 to 6 cycles, of which 369
find an update arriving at a last station, and checks the idle value in every
cycle from the first edge in reset (``tests/tapbus_idle_tb.sv``, ``make
eco1-tapbus-idle``, commit 4e0f757). It passes on the ECO's RTL (20,002 cycles)
and kills all seven: m7 in 685 cycles (the first at cycle 1, from the unknown
start; the first reset lasts four cycles, so at least 681 come from the later
resets), m1 to m6 in 4,202 to 10,728 cycles, and release 1.2's tap bus in
14,538. Its bad input in make is m7.

**The start reset.** The bench's new check starts where the bench's checks
start, at the end of the start reset. The four-state reset run now also checks,
on the ECO's RTL (``+tap_idle_zero``), that every field of a lane whose valid is
not 1 is a known 0 from cycle ``q + 2`` of the reset on (commit 24394d6): 457
cycles pass on the ECO's RTL, and all 457 fail on release 1.2's RTL and on a
lane bit without its valid, which is the check's bad input in make.

**The ECO's hold repair.** The branch that adds a delay cell at a new end under
the routed hold margin had never run. With the margin raised from 10 to 120 ps
in a scratch copy, so that 58 ends qualified, the script stopped on a missing
cell: the buffer insertion numbers the name that it is given
(``eco1_hold1`` came out as ``eco1_hold18655``), and the script looked the cell
up by its own name. It now takes the name that the command returns (commit
39ac65f); the same scratch run then added and routed 58 delay cells with no
routing violation, and the worst new path's hold at FF went from +36.2 to +49.1
ps. ECO 1 itself needs no delay cell, so the release's ECO is unchanged by the
fix.

The release script was started on commit 5c6e786 at 11:39 UTC and stopped
after the tile's sign-off had passed, to take in the reset check, and twice
more within minutes of starting (commits 24394d6 and 39ac65f), to take in the
hold-branch fix and the tap bus run. Run 31 is the start from commit 4e0f757.

Run 31: release 1.3
-------------------

Commit 4e0f757 was cloned with an empty build folder and run with the release
script at 12:03 UTC: ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (2 h 14
min), ``make handoff``, then the sign-off command with ``--release`` on the
tile's configuration (7.4 min) and on the ECO top's (30.9 min), ending at 14:55
UTC. Every step returned 0::

   SIGNOFF PASS npe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS npe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
   release bars:
   SIGNOFF PASS npe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS npe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The recording run wrote the ECO top's figures to ``runs/signoff.csv`` (18 rows
under ``npe_top_eco1``); the tile's and release 1.2's top's rows did not
change. Release 1.2 rebuilt to run 27's files (``DIGESTS PASS: 8 files of build
against runs/release_1_2.sha256, 0 differ``), and the ECO's top in their place
fails that check on four files, as it must.

The ECO's stage gave the report lines of run 29 quoted above (60 cells added,
124 nets whose pins changed, no hold cell, ``nets that the router redid beyond
those whose pins changed: 0``), and the sign-off command's report on the ECO
top::

   frozen   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
            clock_tree 0 changes, placement 0 changes
            figures cells_added 60, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 124
   goals    cells_added 60 (at most 150), cells_removed 0 (at most 0), cells_moved 0 (at most 0),
            nets_rerouted 124 (at most 191), bench_updates_per_cycle 2 (at least 2),
            bench_dropped_vectors 0 (at most 0)
   equiv    70 of 70 outputs, 2280 of 2280 registers' next states, clocks, and resets,
            4318 of 4318 macro inputs proved equal to the synthesised netlist
            (scan_en = 0, scan_mode = 0)
   bench    12 runs BENCH PASS, the patched bench's new check among them
   mutants  all 26 of 30 caught; control 16 of 20 caught (1 other proved equivalent)
   power    201.7 mW on the run test=workload, mode func, corner TT
   ir       VDD 1.7521 % (at most 2), VSS 1.357 % (at most 2)

Flat timing of the ECO's top with the tile, on the sign-off runs' netlists and
parasitics, is run 27's; release 1.2's top gives the same but for the shift
hold crossing at SS, 123.1 ps against the ECO top's 123.2::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          38.7      87.8      38.9      80.5      507.3      86.3   57235
   func   FF         296.9     516.6      12.1      32.5      346.8      78.8   57235
   shift  SS        4252.7    9087.8      53.0     123.2      507.1      85.8   57235
   shift  FF        4553.4    9516.6      16.3      46.7      344.6      73.6   57235

The project checks of the ECO's top, from its report::

   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 38.7 (crossing 87.8), hold 12.1 (crossing 32.5), insertion 507.3, skew 86.3 ps
   SHARES PASS: npe_top build/eco1/npe_top/final.def, SLVT 1.53% (at most 35%), hold buffers 4.10% (under 8%)
   SCAN FLUSH PASS: npe_top, 52 chains of 225 to 1150 flops, tiles as chain models of their traced lengths, 0 failed
   tap lanes idle at 0 in all 457 cycles from q + 2
   RESET X PASS: 400 cycles after the resets, every control output known, idle tap fields 0 from q + 2
   HANDOFF SDC PASS: npe_top_ss.func.sdc, 340 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 63.5 ps, hold 77.0 ps
   HANDOFF SDC PASS: npe_top_ff.func.sdc, 340 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 308.3 ps, hold 22.9 ps
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF
   CLOCK BALANCE REPEAT PASS: within 2.0 ps of the foretold skew, and a second pass gains at most 2.0 ps
   TAPBUS IDLE PASS: 20002 cycles checked, every idle field 0
   project checks passed
   LEF PINS PASS: 228 pins of npe_top compared, 0 differ

with every bad input failing (the ECO's two new ones: ``RESET X FAIL: 0 of
400 cycles with an unknown control output, 457 with an idle tap field not 0``
and ``TAPBUS IDLE FAIL: 685 of 20002 cycles with an idle field not 0``), and
the patched bench failing on release 1.2's RTL. Release 1.2's project checks
passed as in run 27. The hand-off SDCs of the ECO's top have 340 port slacks
at each functional corner where release 1.2's have 338: ``det_tap_pattern[9]``
now has a setup and a hold figure.

The picture of the changed area above, drawn again from run 31's layout by the
rule of ``make pictures``, equals the committed one byte for byte.

Hand-off
~~~~~~~~

``make handoff`` gathered 24 files into each folder. Release 1.3, the ECO's
top, in ``build/handoff/eco1``::

   c02a9935104b33585a115169ede7f20b25814c3b69edaec705d535352f0ea575  npe_top.v
   278a6b3f540ddf54ca9c5842ab7034ef185c3bb8c20a1b30f0584abd5536665d  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   642d355d4a704d153741fec88368c684e5685f199b77aedbbe9772e59ce2acb6  npe_top_ss.func.sdc
   75198cdac9545db685537f3107323ed36556ae0dd3d9a85d16d3e97143cec7c5  npe_top_ss.shift.sdc
   f9170bb22cb756855eaa34f0b5a0f0395f81643870e9d55b2d7c029d54ba9cea  npe_top_tt.func.sdc
   9da0dc22ab449065e5a278ea31b4ab7186746da63a22b805ca6a83eea0b4b485  npe_top_tt.shift.sdc
   5145ef55716b1287a4e72eda173ab04e108d5e5506f9381f4f56c3d38fe03354  npe_top_ff.func.sdc
   dca64f8e752165c0f603ff54d012e55445439bd5cf95288d9f9fe027511ffd1e  npe_top_ff.shift.sdc
   a09ddf222dbf769f53c6354507802434cd6edac091b75d8974025e7d322cc566  npe_top_ss.lib
   b966743246debb6e406546f3372f7cf978c961ea2d149bdd34551679eb96cac4  npe_top_ss.spef
   ddecb549fa033ae2906873507fcc63882143cc854f856682fca8afe443117b1b  npe_top_tt.lib
   b966743246debb6e406546f3372f7cf978c961ea2d149bdd34551679eb96cac4  npe_top_tt.spef
   c38f631155b66bc5c80a0a39967111f632cf06efbf90e73b714bf2840d63d979  npe_top_ff.lib
   b966743246debb6e406546f3372f7cf978c961ea2d149bdd34551679eb96cac4  npe_top_ff.spef
   4eaebf0285bd18968dae59fb168dad836c9a095bf4ef475b8c428c017094d574  npe_tile.v
   b7f39151c595886959ce381c64efc5ea2f15b2735ac34c9f52c15a8ebd1e2229  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   74a36ab4b52f5fbbb7f2d76039691710c6ed31d06288d6017460313f1c34ef4d  npe_tile_ss.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_ss.spef
   1e7857fc2f3336fe5eb1d91883ed89e5257e2eb8385dede967e6d706f3b645cf  npe_tile_tt.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_tt.spef
   6532a3e5523105fe9902fa615761786b766fb2797b8219919126ae194f725f2e  npe_tile_ff.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_ff.spef

Release 1.2 in ``build/handoff``, rebuilt: every file equals run 27's list but
the top's GDS (its header dates) and the SPEF files, which carry the date of
their extraction (``*DATE``) and equal run 27's without that line::

   b9ee7b7f19882de044e945b63b4f3eeff5e08ea101f53df31c34dfc5f24f3703  npe_top.v
   3f4c35df16fd7edb26725368ffeb1699a0a249d71fa89aea8ea20e3624a3c638  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   642d355d4a704d153741fec88368c684e5685f199b77aedbbe9772e59ce2acb6  npe_top_ss.func.sdc
   3f9c1fd987d2a7598cc9f55b7b3f8c8a8ab1a4b7cb302f2bda2677fe2bcb0371  npe_top_ss.shift.sdc
   f9170bb22cb756855eaa34f0b5a0f0395f81643870e9d55b2d7c029d54ba9cea  npe_top_tt.func.sdc
   28702799145cbbc07c6e5d4dcb96e26dc45c7536d7c5b06c3799af9a0de9cfca  npe_top_tt.shift.sdc
   5145ef55716b1287a4e72eda173ab04e108d5e5506f9381f4f56c3d38fe03354  npe_top_ff.func.sdc
   dca64f8e752165c0f603ff54d012e55445439bd5cf95288d9f9fe027511ffd1e  npe_top_ff.shift.sdc
   e2f56068db0f9602df0a49bf0087c9515a0ed316091890ccd64f5a7217c9c880  npe_top_ss.lib
   788e51dda618972639670865c86f8c55412a1f4c38e6c3946868baf59e7beb1d  npe_top_ss.spef
   7b26a4fae3132efc686168b2ceef7ce8b3a521f59b6b7802f4e9de38764d927e  npe_top_tt.lib
   788e51dda618972639670865c86f8c55412a1f4c38e6c3946868baf59e7beb1d  npe_top_tt.spef
   6ec4e64c205795fb95c7b149cc2b0b8413a341f1db8dabeef264171af305ac03  npe_top_ff.lib
   788e51dda618972639670865c86f8c55412a1f4c38e6c3946868baf59e7beb1d  npe_top_ff.spef
   4eaebf0285bd18968dae59fb168dad836c9a095bf4ef475b8c428c017094d574  npe_tile.v
   b7f39151c595886959ce381c64efc5ea2f15b2735ac34c9f52c15a8ebd1e2229  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   74a36ab4b52f5fbbb7f2d76039691710c6ed31d06288d6017460313f1c34ef4d  npe_tile_ss.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_ss.spef
   1e7857fc2f3336fe5eb1d91883ed89e5257e2eb8385dede967e6d706f3b645cf  npe_tile_tt.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_tt.spef
   6532a3e5523105fe9902fa615761786b766fb2797b8219919126ae194f725f2e  npe_tile_ff.lib
   e2e5042c3b70e7adad69f46a8b334a284dd943fb8daa16acadcf9627498785a5  npe_tile_ff.spef

The ECO's abstract equals release 1.2's byte for byte, and so do four of its
six hand-off SDCs; the shift SDCs at SS and TT, the Liberty views, the netlist,
the GDS and the SPEF differ, as the change asks.

After run 31
------------

The sign-off command's mutation leaves eight survivors in the top, the same
names for release 1.2's top and the ECO's. One of them, ``u_tapbus.insert``
stuck at 1 (``npe_tapbus.sv`` line 33), lies in the unit that ECO 1 changed:
the bus then inserts a held update in every cycle, over an update that is
passing the same station. The tap bus run now also keeps a scoreboard of every
update it sends: each must leave on its tile's lane once, in order, with its
fields and column, within ten cycles, unless a reset takes it first (commit
ae9e797). On the ECO's RTL it passes (18,724 updates delivered; the rest were
in flight at one of the 484 resets); on a copy that inserts in every cycle it
fails with 5,445 misses, the first an update lost from tile 3, and that copy is
the run's second bad input (``make eco1-tapbus-idle``, in the ECO's project
checks and CI). This came after run 31 and changes no file of release 1.3's
layout or views; the sign-off command's draw still reports the survivor, since
its bench is the top-level bench.

What failed or went unchecked
-----------------------------

- Run 29 was stopped in the ECO top's project checks (above), and run 30 was
  cut short by the session's end. Three starts of the release script before
  run 31 were stopped by hand to take in the changes of the probes (above).
- The bench's new check still starts where the bench's checks start, at the
  end of the start reset. Cycles ``q + 2`` to ``r - 1`` of the start reset are
  now checked by the four-state reset run of the ECO's RTL, with idle inputs
  only, and every reset cycle under traffic by the tap bus run; that run drives
  the tap bus alone, not through the tiles.
- The ECO script's hold branch has run only in the scratch run above, with a
  raised margin; the release's ECO needs no delay cell.
- The sign-off command's mutation drew no mutant in the new code of the tap
  bus; the seven hand-made mutants above stand in for that, all killed by the
  tap bus run, six also by the bench. The top's eight survivors of that draw
  (4 of 30 over all modules, 4 of 20 in control logic) are release 1.2's, with
  the same names. The tap bus's ``insert`` stuck at 1 is killed by the tap bus
  run since commit ae9e797 (above); no new test was written for the other
  seven: a scheduler metadata register's clock-gate enable stuck at 1 in tile
  7, the reset term of the configuration's clock-gate enable stuck at 0, the
  ring node's ``config_pending`` kept at 1 after a configuration has started
  (line 109; by reading the code it sends the same configuration again and
  again, which can change when a new value reaches the main domain but not
  what reaches it; no run has shown this), and in control logic three reset terms of tile clock-gate enables and
  the reset of a tile scheduler's ``busy_slots``.
- SRAM power stays an estimate, as in release 1.2.
