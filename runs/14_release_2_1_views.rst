=========================================================
Release 2.1, run 37: views that follow the sign-off timer
=========================================================

Run 36, release 2.1's first release run, failed one project check: the top's SS
view asked 27.5 ps of hold at ``ring_in_data[0]`` where flat timing of the same
netlist and parasitics needs 12.6 ps (``runs/13_release_2_1.rst``). Commit
93ebd6a mends the cause in the view sessions of both levels, and run 37 is the
release run of that commit. The RTL (freeze 1482cdd), the constraints, the
layout scripts and both layouts are run 36's.

Cause
-----

The layout tool's timer, which writes the views, times the inputs of a gate
that carry one signal as switching together unless told otherwise; the
sign-off command's timer times them one by one. On the top's path from
``ring_in_data[0]`` to the ring node's ``u_ring.u_regs.command[0]``, gate
``_13284_`` (AO32x1) has A2 and A3 on net ``net5300``. A session of the view's
own setup (run 36's top database, the view constraints, the extraction that the
view reads) reported the path with that gate's falling arc at 22.8 ps, where
flat timing in the sign-off timer gives 37.1 ps at the same input slew and
load::

   view session   27.84    0.71  298.01 v _13284_/A2 (AO32x1_ASAP7_75t_R)
                  10.54   22.80  320.81 v _13284_/Y (AO32x1_ASAP7_75t_R)
   flat timing    27.72    0.71  137.83 v _13284_/A2 (AO32x1_ASAP7_75t_R)
                  12.62   37.11  174.94 v _13284_/Y (AO32x1_ASAP7_75t_R)

The rest of the path (three repair buffers, the clock at 184.9 ps) was the same
in both sessions to 0.1 ps. The arc's 14.3 ps, with 0.6 ps more library hold
at the flop for the sharper slew at its D pin (3.25 against 2.63 ps), make the
15.0 ps of the miss.

The fix: both levels' view sessions now time such inputs one by one, through a
layout hook (``time_shared_inputs_one_by_one``), and the view rules depend on
the hooks. The layout stages keep the layout tool's default. Views written so
from run 36's databases, before the commit, gave 12.57 ps of hold at
``ring_in_data[0]`` and every port figure within 1.0 ps of flat timing; the
tile's views changed only in the minimum period of their clock pin (963.9 ps
for 965.2 ps at SS, 531.7 ps for 533.6 ps at FF).

Run 37
------

Run 37 started at 11:07 UTC from a clean checkout of commit 93ebd6a with an
empty build folder (``make signoff THREADS=8 SIGNOFF_ARGS=--record``, ``make
handoff``, then ``signoff run ... --release`` on both levels, one after the
other). ``make signoff`` took 187 min and passed (rc 0); ``make handoff``
passed. Both final DEFs and the top's netlist are byte for byte run 36's, so
the tile views' new minimum period moved nothing in the top's layout.

- ``npe_tile``: SIGNOFF PASS, 26 passed (record written; ``runs/signoff.csv``
  unchanged). Release bars: SIGNOFF PASS, 27 passed (16.9 min).
- ``npe_top``: SIGNOFF PASS, 28 passed (record written). Release bars:
  SIGNOFF PASS, 29 passed (63.5 min; run 36's were stopped before they
  ended).
- Project checks: ``project checks passed``. Flat timing, shares, spares,
  spare plans, pins, both scan flushes, the four-state reset run, the tap bus
  run, the six hand-off SDCs, the Liberty check, the balance's repeat and the
  top's floorplan pass, and every bad input failed as it must (18 copies).

The Liberty check::

   corner quantity               ports  model - flat (ps)  worst port
   SS     setup                     46               -0.2  det_head_id[0]
   SS     hold                      46               +0.1  ring_in_frame
   SS     late clock to output      69               +1.0  det_tap_pattern[9]
   SS     early clock to output     69               -0.9  det_tap_coef[12]
   FF     setup                     46               +0.1  ring_in_data[3]
   FF     hold                      46               -0.1  ring_in_data[4]
   FF     late clock to output      69               +0.6  det_tap_coef[42]
   FF     early clock to output     69               -0.3  det_tap_coef[10]
   LIBERTY CHECK PASS: 0 port figures beyond 10.0 ps at SS, FF

In run 36 the same check gave +7.7 ps (SS setup, ``ring_in_data[7]``), +15.0
ps (SS hold, ``ring_in_data[0]``), +3.8 and +7.5 ps (FF setup and hold); the
clock-to-output figures are unchanged, since no output path of the top met
such a gate.

Every other figure of run 37 equals run 36's: flat timing (setup +36.2 ps at
SS, hold +10.2 ps at FF, insertion 510.6 and 355.8 ps, skew 83.3 and 83.5 ps,
82.9 and 80.5 ps in shift), the sign-off slacks (tile +36.2 and +10.2 ps, top
+40.2 and +12.7 ps), power 203.77 mW, hold-buffer shares 3.73% and 4.99%, SLVT
0.93% and 1.97%, spares (farthest flop 12.4 and 57.2 um), the floorplan
(1.600:1, 540.000 x 337.500 um, channels 11.982 to 11.994 um), the balance's
repeat (83.3 against 83.3 ps at SS, 83.5 against 83.4 ps at FF, no swap on a
second pass), and the hand-off SDC checks (at most 0.01 ps from the sign-off
SDC's port slacks).

Hand-off checksums (``build/handoff/SHA256SUMS`` of run 37). Against run 36
the netlists, abstracts and SDCs are the same files; the parasitics differ in
their date line only, and the top's GDS in its date records only (compared
record by record); the six Liberty views are new::

   eef8bccf63afd61ca50ab0b7454b8a4e4f8482bda86d9c59864cf100ed19e5f3  npe_top.v
   da9af25031e10bfd8cbad04a1af1fa38547f84a79e0812c4f1a2fbad4ff95ff3  npe_top.gds
   9f4d3c9fa982682e043e340e5f168085d3a5a0673372e488c4be03b7541e39e6  npe_top.lef
   8ac029ce30ad39942dd81bb552d4aaa2d10c41630dff46d8c7bcf83121655fb4  npe_top_ss.func.sdc
   92d7f19616a76c107c26ec712b3b1707f02796925423cf2068d104cf2410e92f  npe_top_ss.shift.sdc
   3cf623862e00eea096f79bcfe17f10d3b732c8dc0f10f127e26f4d3cc464da21  npe_top_tt.func.sdc
   4d478b96dd00eeb1694fbfcb594f8385ddc65b82391944ffb5923e0b6c0d72a9  npe_top_tt.shift.sdc
   8132f81640f39ee0a41d820f7a1f34c0d24b5c5d5dc9bb2c58828a608687c3c5  npe_top_ff.func.sdc
   a581874c07f44b7e14e716c2532c0fe291c264a70a45f7c1a2db9db72930b7b2  npe_top_ff.shift.sdc
   b49c6819612dd72de1be4799741b1f6551186a9bda0901521ddce9ccf2ee5544  npe_top_ss.lib
   90bab0d4a9f7889bb02cb5601d1545726b3d94facc988af6be9e7c78e0b7e5bc  npe_top_ss.spef
   4a30b6ac28b41f7529773966ed519280e4fc46fa42289e016f3b7cb1d7d32cb7  npe_top_tt.lib
   90bab0d4a9f7889bb02cb5601d1545726b3d94facc988af6be9e7c78e0b7e5bc  npe_top_tt.spef
   0f6a3fda8c9ac1283a182a1397f492f4be658d0819f8af4e648bd7a5790e0791  npe_top_ff.lib
   90bab0d4a9f7889bb02cb5601d1545726b3d94facc988af6be9e7c78e0b7e5bc  npe_top_ff.spef
   15bd66098e08518da9ed70f99bf510667633938217c68022ff29552b4407250f  npe_tile.v
   cb4a757aceccbb5ae54649132fc5f42fef226c063642102ee7ce236f8fd3a05e  npe_tile.gds
   f651c7efe5d82ede31bee1b39753aee9f6bb939b629031d9ef4a74b17b2d1d79  npe_tile.lef
   5fffb8b3427f700b65e498b32c7b8831b32aadfdb33143f1e41a74ff50365e69  npe_tile_ss.lib
   9f07eb2598a618e84cb7d8cc1a09f9a4127a89cbf950d77bbd1d57597d434640  npe_tile_ss.spef
   c216753fdd9a155a1eccd75904863d59d0cfb7d3ba5ba1ea84c805d84a8784c2  npe_tile_tt.lib
   9f07eb2598a618e84cb7d8cc1a09f9a4127a89cbf950d77bbd1d57597d434640  npe_tile_tt.spef
   3bc6cdcc6b48cc74d4da2cb6902e50b983d019807918da7ee177a1fa586b723f  npe_tile_ff.lib
   9f07eb2598a618e84cb7d8cc1a09f9a4127a89cbf950d77bbd1d57597d434640  npe_tile_ff.spef

CI on a clean clone of commit 93ebd6a passed ``.ci/run`` (RC=0, 19 min), beside
run 37's project checks.

What failed or went unchecked
-----------------------------

- The sign-off command's timer and the views time a gate's inputs that carry
  one signal one by one. The layout tool reads such a gate faster in the arc
  above (22.8 against 37.1 ps); which reading is nearer the silicon was not
  measured here. Where it is the layout tool's, the top needs up to 15 ps more
  hold at ``ring_in_data[0]`` (a ring input with a 10 ns budget) than its SS
  view gives. Synthesis makes many such gates, mostly AO32 with two inputs on
  one net: 4,602 in the tile and 386 in the top's own logic, spares aside
  (run 37's netlists). The layout stages time them as switching together, and
  the layout tool's final reports of run 37, which do so, give hold +10.2 ps
  (tile) and +13.4 ps (top) at FF, against sign-off's +10.2 and +12.7 ps.
- The weaknesses that run 36's record lists still stand: parking_full drives
  one marked decision past the interface's 480-cycle lag; the RTL scan_shift
  case shifts functional activity, not the chains; the top's bench takes
  36.3 s of the sign-off command's 40 s guide; no metal-only change has been
  run on release 2.0 or 2.1; the fourteen survivors' arguments are reasoned,
  not proved; the tile's control mutants meet their bar exactly (14 of 20);
  SRAM power is an estimate.
