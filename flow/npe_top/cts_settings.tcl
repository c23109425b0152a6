# npe_top clock tree and repair settings

set signal_layers M2-M7
set clock_layers M5-M7

# tree
# The tree's buffers are SLVT, as are the trunk and every clock gate before the tree is built.
# The root buffer and the gates' copies stay LVT: with them in SLVT the routed registers spread
# by 39 ps at SS, against 18 ps (runs 11, 13 and 14; the cause was not found). A skew limit of
# 35 ps spared the builder about 60 ps of padding, but the routed registers then spread by up to
# 36 ps and the clock balance could bring the flat skew no lower than 97.9 ps; with 20 ps they
# spread by 9 ps, the registers no longer wait at the root for the tiles, and the balance reaches
# 91.3 ps (run 18).
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set tree_max_skew 20
# Longer reaches between tree buffers take about 30 ps off the insertion delay of the top's
# sparse rows, at the same skew. Reaches of 80 um made the registers' tree 531 ps deep at SS,
# against 364 ps with 120 um (run 13).
set tree_buffer_distance 120
# A clock gate may be copied next to each group of its registers: the feeder's pending-write
# register, behind one gate, spread so far that its registers came 31 ps after all others
# (flat timing of the trimmed trunk, flow extraction).
set tree_gate_options {-clone_clock_gates}

# tile trunk
# Buffer places (um) and cells: one small buffer beside the register tree's root west of the
# south-east SRAM, so that the port's driver sees 34 um of wire and no large input (the first
# buffer of run 22 stood 52 um north and saw its clock 51 ps after the pin), then north through
# the gap between the SRAM row and tile 3 to the channel, and west along it. Reaches of about
# 110 um cost the least per um on the narrowest M6: about 47 ps a reach at SS after extraction,
# against 65 to 70 ps for the 170 to 180 um reaches of run 22.
set trunk_points {
  502.5 2.4 BUFx12f_ASAP7_75t_SL
  502.5 52.0 BUFx24_ASAP7_75t_SL
  502.5 168.9 BUFx24_ASAP7_75t_SL
  392.0 168.9 BUFx24_ASAP7_75t_SL
  282.0 168.9 BUFx24_ASAP7_75t_SL
  172.0 168.9 BUFx24_ASAP7_75t_SL
}
# Trunk buffer (index above) that drives each tile column's pins: the channel buffer just east
# of the column's pin, 18 to 47 um from it.
set tile_taps {0 5 1 4 2 3 3 2}
# The trunk keeps the narrowest wire at double spacing. A rule that doubles the width as well is
# not kept: the router writes every segment of such a net at the default width and marks it
# TAPER in the DEF, whether the rule widens all layers or M6 and M7 alone (runs 15 and 24), while
# a rule of spacing alone is kept. The width table's next width (0.16 um) routed, and the
# layout tool's extraction read it faster, but the sign-off command read the far tiles 50 ps
# later than the layout tool did (skew 148.9 ps against 110.8 ps on the same layout); on the
# narrowest wire the two agreed within a few ps (run 08).
# Left to itself the router took the trunk along the crowded channel on M2 to M5, which made
# the far tiles 50 ps late after extraction.
set trunk_layers M6-M7
# Pads and root delays are LVT, so that the clock balance after routing can make each of them
# faster (SLVT) or slower (RVT) on the same footprint. With SLVT pads it could only slow the
# early tiles, and its best left 95.6 ps of skew at SS against 89.0 ps (run 16).
set pad_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# cells that delay the root of the register tree when the trunk reaches the farthest tile later
# than the registers less the tile's insertion delay
set root_delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The farthest tile may come this much (ps, SS) after the registers before they wait for it: a
# root delay moves every register of the top, about 25 ps at the least, and with it the
# insertion delay (604.0 ps with one on the four-buffer trunk, 582.9 ps without).
set root_delay_slack 10

# SRAM clock pins
# Lead of the SRAM clock pins on the registers' mean arrival at each corner (ps). The tree is
# built at one corner and shrinks at the other, so the slow lead is set where the fast one
# still covers the SRAMs' hold. With the faster trunk the registers no longer wait at the root
# for the tiles, which had lent the SRAMs about 40 ps more lead at FF: leads of 90 and 60 then
# took 1,031 hold buffers on SRAM nets and 9.8% of the top's cell area, over its 8%. Leads of
# 105 and 75 took 177 (5.1%), and 120 and 90 took 289 (5.9%); the flat skew at SS, on the
# layout tool's own extraction, came out 111 and 117 ps.
set sram_lead {SS 105 FF 75}

# repair
set setup_margin 10
# Sign-off read one scan shift path 4 ps worse at FF than the flow (-2.0 ps with a margin of 5).
set hold_margin 10
