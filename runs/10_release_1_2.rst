==========================================
Release 1.2: a clock structure with margin
==========================================

Release 1.1 (run 22) met the skew limit with 0.6 ps to spare: 99.4 ps of flat
skew at SS against 100 ps. Release 1.2 rebuilds the clock distribution of both
levels and aims at 90 ps at SS and FF. The RTL (commit f9c17bd), the
constraints and both testbenches are unchanged. Runs 23 to 26 were the
attempts, each judged on flat timing of both routed levels with OpenROAD's
extraction, as the top's clock balance measures; run 27 is the release run.

Where release 1.1's clock went
------------------------------

Flat timing of run 22 on the sign-off command's parasitics, at SS, late
arrivals, for the earliest and latest flop of each level:

.. list-table:: Late clock arrival by segment, run 22, SS (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Segment
     - Tile flops: tile 5's earliest, tile 6's latest
     - Top registers: earliest, latest
   * - Clock pin to the first trunk buffer (tiles) or to the register tree's root (top)
     - 50.7
     - 49.1
   * - Trunk and pads to the tile's root buffer
     - 230.0 (no pads), 249.4 (four pads)
     - 
   * - Tile's tree, root buffer to flop
     - 190.6, 201.7 (of which clock gate to flop 14.8)
     - 
   * - Register tree, root to flop (14 buffer levels)
     - 
     - 424.1, 452.4
   * - Flop, late
     - 471.3, 501.8
     - 473.2, 501.5

Across all flops the late arrivals spread over 30.5 ps (471.3 to 501.8), and
the earliest early arrival was 402.3 ps, 0.853 of that flop's late arrival. The
skew of 99.4 ps is therefore 30.5 ps of spread and 69.3 ps of derate. The tile's
own tree spread over 18.7 ps, the top's registers over 28.3 ps, and the columns
of tiles about 10 ps apart at SS and 24 ps at FF. The port's driver (a BUFx2 in
the SDC) took 51 ps to bring the clock over 52 um to the first trunk buffer,
whose input slew was 108 ps. The trunk's reaches of 117 to 180 um cost 43 to
70 ps each, with input slews of 42 to 108 ps. The tile's tree spends 191 to 209
ps in five buffer levels of 30 to 40 ps. The specification's Insertion and skew
section now gives this breakdown and the new budget.

Attempts
--------

Tile tree, at the clock tree stage of run 22's placed tile (estimates, SS):

.. list-table:: Tile tree trials (ps at SS, estimated wires)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree
     - Mean latency
     - Spread
     - Buffers
   * - Run 22: BUFx16f and BUFx24, 40 ps slew aim
     - 203.3
     - 16.2
     - 470
   * - Four sizes, BUFx8 to BUFx24 (adopted)
     - 203.3
     - 11.0
     - 343
   * - BUFx24 alone
     - 213.9
     - 21.1
     - 455
   * - Slew aim 60 ps
     - 238.3
     - 22.9
     - 496
   * - Leaf clusters of 32 sinks, of 8
     - 230.3, 234.9
     - 15.6, 20.9
     - 476, 1,156
   * - Buffer reach 40 um; cluster span 30 um
     - 223.8; 225.7
     - 13.4; 15.3
     - 502; 522
   * - Clock gates moved to their registers' center before the tree
     - 213.4
     - 18.5
     - 324
   * - No balancing on the gates' insertion delay
     - 146.9 to 248.4
     - 101.5
     - 336
   * - Hand-placed tree of BUFx24 (1, 4 and 16 drivers), the builder's trees below each driver and gate
     - 175.6 to 307.8
     - 132.1
     - 409

The builder came to 203 ps or more with every setting tried. Its trees below separate
nets are not balanced against each other, so a hand-placed tree of large
drivers over them left the gated branches 130 ps apart, and without the list
of nets the builder rebuilt over it at 256.7 ps. With four buffer sizes the
latency is the same and the spread falls by a third; in flat timing of the
routed tile (run 23) it fell from 18.7 to 10.9 ps.

Top, routed each time, flat timing of both levels on OpenROAD's extraction:

.. list-table:: Top attempts (ps)
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change
     - SS skew before and after the balance
     - FF skew before and after
   * - 22
     - release 1.1 (balance of pads and root cells)
     - 108.2, 99.6
     - 85.3, 81.2
   * - 23
     - trunk from a BUFx12f beside the pin, six buffers in 110 um reaches, each column on the channel buffer east of its pins; tile tree of four sizes
     - 98.4, 92.2
     - 76.8, 77.6
   * - 24
     - run 23 with a trunk rule of double width (all layers, then M6 and M7 alone)
     - trial only
     - trial only
   * - 25
     - run 23 with register tree reaches of 200 um
     - 100.3, 99.3
     - 89.9, 85.4
   * - 26
     - run 23 with the balance over every clock cell of the top, no swap that makes an SRAM clock later, a routed hold margin of 10 ps
     - 98.4, 86.3
     - 76.8, 78.8

**Run 23.** The port now drives 34 um of wire and two buffer inputs, and the
first trunk buffer sees its clock 29 ps after the pin in place of 51. The
110 um reaches take 39 to 51 ps each after extraction, with input slews of 42 to
61 ps, so the far tiles' pins come about 275 ps after the pin, no sooner than
in run 22: the trunk's six stages cost what the four long ones did, and 580 um
of the narrowest M6 at SS cost about 0.42 ps/um either way. The gain is at the
registers, whose root now sees the pin 11 ps sooner, and in the tile's spread.
Before the balance the latest flop is a top register at 508.3 ps and the top's
registers alone span about 30 ps.

**Run 24.** A rule of double width on the trunk nets came out of the router at
the default width on every segment, each marked ``TAPER`` in the DEF, whether
the rule widened all layers or M6 and M7 alone; a rule of spacing alone is
kept. This is why run 15's wide rule changed nothing that extraction could see.
The far tile's pin saw its clock 4 to 9 ps later on the trial layout, so the
trunk keeps the narrowest wire. ``tools/README.rst`` has the DEF lines.

**Run 25.** Reaches of 200 um made the register tree 378 ps deep at the tree
stage against 422 ps, but the tiles then came later than the registers, two
root delays held the registers back, and the flat skew came to 99.3 ps after
the balance. Skew limits of 10, 15 and 20 ps gave the same tree. Dropped.

**Run 26.** After run 23 the top's registers alone spanned more than any
tile, and the balance could move only pads and root cells. Now every trunk
buffer, tile pad, register tree buffer and clock gate of the top is a candidate,
with the top's flops grouped by the clock net that drives them: 122 groups and
670 swaps at each corner, in 4.5 minutes. The search keeps a move only if it
gains 0.5 ps or more and leaves out every swap that makes an SRAM clock later.
It chose eight swaps (the two western trunk buffers and five register tree
buffers to slower flavours, one gated root to SLVT) and foretold 86.3 ps at SS
and 78.7 ps at FF. The same tables taken on the final layout, after the routed
hold repair, gave 86.3 and 78.8 ps, and a second pass found no swap that gains
0.5 ps (``make clock-balance-repeat``). The tables of the unbalanced layout fail
that check with 98.4 ps against 86.3 ps foretold.

At SS the skew is now set by the tiles themselves: each tile spans about 80 ps
from its latest late to its earliest early arrival (11 ps of spread and 69 ps
of derate on about 490 ps), and the top's groups add about 6 ps. Less skew
needs less latency, and neither the trunk nor the tile's tree gave any in these
attempts: the far tiles' trunk costs about 245 ps in six stages and the tile's
tree about 200 ps. A trunk of inverters, whose stages are about 13 ps faster
than a BUFx24's at SS by the libraries but load the wire with three times the
input capacitance, was estimated at about 30 ps less latency, or about 4 ps of
skew, and not tried.

Review
------

The new clock plan was reviewed against the requirements by a reviewer who
had no part in it. Two findings were serious and are rows D3 and D4 of the
design review: the budget rests on the balance after routing, since the tree
stage lands the groups only within 10 to 15 ps, and the balance's figures were
foretold, not measured. The review also found that the search could make an
SRAM clock later (one swap would have taken ``u_ctx_ram5``'s lead at FF from 55
to about 44 ps), that the plan and the script gave different routed hold
margins, and that the far and near columns change order between SS and FF.
The first three are fixed as above; the last is why FF comes out at about 79
ps and not lower.

Run 27: release 1.2
-------------------

Commit df49e67 was cloned with an empty build folder and built by ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` (5,304 s, rc 0), then ``make
handoff`` and the release bars at both levels. Its clock balance made the same
eight swaps as run 26 and foretold the same skew, and its layouts are run 26's.

::

   SIGNOFF PASS npe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS npe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   npe_tile                                  npe_top
   mode   corner  setup (ps)  hold (ps)      mode   corner  setup (ps)  hold (ps)
   func   SS         +38.7       +38.9       func   SS         +62.0       +43.8
   func   TT        +316.8       +22.1       func   TT        +224.0       +27.3
   func   FF        +436.5       +12.1       func   FF        +308.4       +15.1
   shift  SS       +4708.2       +38.9       shift  SS       +4252.7       +43.8
   shift  TT       +4793.7       +22.1       shift  TT       +4455.8       +27.3
   shift  FF       +4836.5       +12.1       shift  FF       +4561.0       +15.1

From the reports:

::

   npe_tile  mutants  all 28 of 30 caught; control 14 of 20 caught (at least 70 %)
   npe_tile  power    total 16.2 mW on the run test=workload, mode func, corner TT
   npe_tile  ir       drop/VDD 0.29443 % (at most 1), drop/VSS 0.31129 % (at most 1)
   npe_top   power    total 201.7 mW on the run test=workload, mode func, corner TT
                      note: activity is counted from 2792.5 to 4840.5 ns of the run's 5716.39
   npe_top   ir       drop/VDD 1.7521 % (at most 2), 12.3 mV at u_tile1 (244.285, 108.534)
                      drop/VSS 1.357 % (at most 2), 9.5 mV at u_tile3 (483.421, 108.335)
   npe_top   levels   npe_tile build/signoff/npe_tile/report.json says PASS

Flat timing of both levels on the sign-off command's parasitics (``make
flat-timing``):

::

   mode   corner     setup  crossing      hold  crossing  insertion      skew   flops
   func   SS          38.7      87.8      38.9      80.5      507.3      86.3   57235
   func   FF         296.9     516.6      12.1      32.5      346.8      78.8   57235
   shift  SS        4252.7    9087.8      53.0     123.1      507.1      85.8   57235
   shift  FF        4553.4    9516.6      16.3      46.7      344.6      73.6   57235
   FLAT TIMING PASS: routed layouts, extracted parasitics, propagated clocks; setup 38.7 (crossing 87.8), hold 12.1 (crossing 32.5), insertion 507.3, skew 86.3 ps

The clock balance taken again on the final top (``make clock-balance-repeat``):

::

   SS: skew 86.3 ps, foretold 86.3 ps, 86.3 ps after a second pass of 0 swaps
   FF: skew 78.8 ps, foretold 78.7 ps, 78.8 ps after a second pass of 0 swaps
   CLOCK BALANCE REPEAT PASS: within 2.0 ps of the foretold skew, and a second pass gains at most 2.0 ps

Every other project check passes too, and each fails on its bad input:

::

   SHARES PASS: npe_tile build/npe_tile/final.def, SLVT 0.94% (at most 35%), hold buffers 3.77% (under 8%)
   SHARES PASS: npe_top build/npe_top/final.def, SLVT 1.54% (at most 35%), hold buffers 4.11% (under 8%)
   SCAN FLUSH PASS: npe_tile, 6 chains of 1148 to 1150 flops, 0 failed
   SCAN FLUSH PASS: npe_top, 52 chains of 225 to 1150 flops, tiles as chain models of their traced lengths, 0 failed
   RESET X PASS: 400 cycles after the resets, every control output known
   HANDOFF SDC PASS: npe_top_ss.func.sdc, 338 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 63.5 ps, hold 77.0 ps
   HANDOFF SDC PASS: npe_top_ff.func.sdc, 338 port slacks, at most 0.00 ps from the sign-off SDC's (limit 1.0); det_ and ring ports: setup 308.4 ps, hold 22.9 ps
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF
   ...
   miss: SS skew 98.4 ps against 86.3 ps foretold
   miss: SS a second pass gains 12.1 ps
   CLOCK BALANCE REPEAT FAIL: within 2.0 ps of the foretold skew, and a second pass gains at most 2.0 ps
   clock balance check fails on a bad input, as it must
   project checks passed

.. list-table:: Release 1.1 (run 22) against release 1.2 (run 27)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 22 (7b9d521)
     - Run 27 (df49e67)
   * - Flat skew, func at SS and FF (ps)
     - 99.4 and 81.2
     - 86.3 and 78.8
   * - Flat skew, shift at SS and FF (ps)
     - 99.2 and 74.5
     - 85.8 and 73.6
   * - Flat insertion at SS and FF (ps)
     - 501.8 and 345.8
     - 507.3 and 346.8
   * - Flat hold at FF (ps)
     - +3.3 (top, ``u_feeder.data_switch`` to ``u_feeder.u_pair_reg``)
     - +12.1 (equal to the tile's own worst hold; across the tile boundary +32.5)
   * - Setup at SS (ps): tile, top, flat
     - +40.5, +69.9, +40.5
     - +38.7, +62.0, +38.7
   * - Hold at FF (ps): tile, top
     - +13.8, +3.3
     - +12.1, +15.1
   * - Balance after routing
     - pads and root cells; 108.2 to 99.6 ps at SS on the routed top; a second pass from the trunk trim (run 21) gave 110.7 ps
     - every clock cell of the top; 98.4 to 86.3 ps at SS foretold, 86.3 ps measured on the final layout, a second pass finds no swap
   * - Clock buffers: tile, top (top's trunk, pads)
     - 470; 305 (4, 18)
     - 343; 281 (6, 24)
   * - Clock gates: tile, top
     - 199; 54
     - 199; 54
   * - Clock power at TT: tile, top's own cells (mW)
     - 4.53; 1.77
     - 3.60; 1.97
   * - Hold buffers (share of cell area): tile, top
     - 4.84%, 1.98%
     - 3.77%, 4.11%
   * - SLVT share of cells: tile, top
     - 1.34%, 1.96%
     - 0.94%, 1.54%
   * - Power at TT: tile, top
     - 17.23 mW; 207.7 mW (top's whole workload run)
     - 16.20 mW; 201.7 mW (steady window, 2792.5 to 4840.5 ns)
   * - IR drop, VDD and VSS: tile, top
     - 0.53% and 0.44%; 1.84% and 1.44%
     - 0.29% and 0.31%; 1.75% and 1.36%
   * - Placed cells: tile, top's own
     - 41,324; 14,335
     - 40,181; 15,361

The top's own power on its steady window is 209.9 mW on release 1.1's layouts
(an own run of the power and IR checks, not a whole sign-off), against 207.7 mW
over its whole run, so the window moves it little: the tiles and the SRAM
estimates make up 196 of the 202 mW. The tile's power fell from 17.23 to 16.20
mW with 127 fewer clock buffers. The top's hold buffers rose from 1.98% to
4.11% of its cell area with the routed hold margin of 10 ps, under the 8% limit.

The release bars (``signoff run ... --release``), on the same build after the
recording run, pass at both levels; the recorded figures in ``runs/signoff.csv``
are this run's:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS npe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release tile 475.37 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS npe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   release top 2044.44 s

The top's pins stand where the same script placed them, but up to 0.7 um from
run 22's along their edges: the pins are placed again once the scan chains are
stitched by location, and the top's placement moved with the tile's new timing
views. The integration notes give run 27's positions. The pictures in
``doc/images`` are run 27's (``make pictures``).

What is thin or unchecked
-------------------------

The skew meets the release's aim of 90 ps with 3.7 ps to spare at SS and 11.2
ps at FF, and the limit of 100 ps with 13.7 and 21.2 ps. The insertion delay
did not come down: 507.3 ps at SS against the 400 ps that the job named, since
neither the trunk nor the tile's tree gave latency back (Attempts above), so
the derate still takes 65 ps of the skew. The balance judges the top on
OpenROAD's extraction, which equals the sign-off command's parasitics on these
layouts (86.3 ps both ways), and it leaves the SRAM clocks alone but does not
price setup: the sign-off run's slack check is what shows that the swaps cost
no setup that matters (+62.0 ps at the top, +38.7 ps flat). The tile's control
mutants still meet their bar exactly (14 of 20). The SRAMs' power is an
estimate, as before. A trunk of inverters was estimated, not tried.

Hand-off
--------

``make handoff`` gathered 24 files into ``build/handoff``:

::

   b9ee7b7f19882de044e945b63b4f3eeff5e08ea101f53df31c34dfc5f24f3703  npe_top.v
   4d7e477dee2ef85eb5af40625754fc98d674cb0a02f1bdd6bc7b594ae9c6e6a5  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   642d355d4a704d153741fec88368c684e5685f199b77aedbbe9772e59ce2acb6  npe_top_ss.func.sdc
   3f9c1fd987d2a7598cc9f55b7b3f8c8a8ab1a4b7cb302f2bda2677fe2bcb0371  npe_top_ss.shift.sdc
   f9170bb22cb756855eaa34f0b5a0f0395f81643870e9d55b2d7c029d54ba9cea  npe_top_tt.func.sdc
   28702799145cbbc07c6e5d4dcb96e26dc45c7536d7c5b06c3799af9a0de9cfca  npe_top_tt.shift.sdc
   5145ef55716b1287a4e72eda173ab04e108d5e5506f9381f4f56c3d38fe03354  npe_top_ff.func.sdc
   dca64f8e752165c0f603ff54d012e55445439bd5cf95288d9f9fe027511ffd1e  npe_top_ff.shift.sdc
   e2f56068db0f9602df0a49bf0087c9515a0ed316091890ccd64f5a7217c9c880  npe_top_ss.lib
   e5a89ec620de1116edab273c7abd1610be49f88879a161dbf163c308847b6936  npe_top_ss.spef
   7b26a4fae3132efc686168b2ceef7ce8b3a521f59b6b7802f4e9de38764d927e  npe_top_tt.lib
   e5a89ec620de1116edab273c7abd1610be49f88879a161dbf163c308847b6936  npe_top_tt.spef
   6ec4e64c205795fb95c7b149cc2b0b8413a341f1db8dabeef264171af305ac03  npe_top_ff.lib
   e5a89ec620de1116edab273c7abd1610be49f88879a161dbf163c308847b6936  npe_top_ff.spef
   4eaebf0285bd18968dae59fb168dad836c9a095bf4ef475b8c428c017094d574  npe_tile.v
   b7f39151c595886959ce381c64efc5ea2f15b2735ac34c9f52c15a8ebd1e2229  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   74a36ab4b52f5fbbb7f2d76039691710c6ed31d06288d6017460313f1c34ef4d  npe_tile_ss.lib
   f45ff53ad6b2f18886aa90912f949c6d30086d9e836e60257aa90a6c259e1375  npe_tile_ss.spef
   1e7857fc2f3336fe5eb1d91883ed89e5257e2eb8385dede967e6d706f3b645cf  npe_tile_tt.lib
   f45ff53ad6b2f18886aa90912f949c6d30086d9e836e60257aa90a6c259e1375  npe_tile_tt.spef
   6532a3e5523105fe9902fa615761786b766fb2797b8219919126ae194f725f2e  npe_tile_ff.lib
   f45ff53ad6b2f18886aa90912f949c6d30086d9e836e60257aa90a6c259e1375  npe_tile_ff.spef
