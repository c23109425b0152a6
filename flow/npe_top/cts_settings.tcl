# npe_top clock tree and repair settings

set signal_layers M2-M7
set clock_layers M5-M7

# tree
# A skew limit of 35 ps spares the builder about 60 ps of padding, and the registers still
# spread by under 20 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_max_skew 35
# Longer reaches between tree buffers take about 30 ps off the insertion delay of the top's
# sparse rows, at the same skew.
set tree_buffer_distance 120

# tile trunk
# Buffer places (um) and cells: north of the clock pin between the SRAM and the tile, the east
# end of the central channel, then each tile column along the channel's middle.
set trunk_points {
  535.5 51.8 BUFx24_ASAP7_75t_L
  535.5 168.9 BUFx24_ASAP7_75t_L
  484.8 168.9 BUFx24_ASAP7_75t_L
  365.0 168.9 BUFx24_ASAP7_75t_L
  245.2 168.9 BUFx24_ASAP7_75t_L
  125.5 168.9 BUFx24_ASAP7_75t_L
}
# Left to itself the router took the trunk along the crowded channel on M2 to M5, which made
# the far tiles 50 ps late after extraction.
set trunk_layers M6-M7
set pad_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# cells that delay the root of the register tree when the trunk reaches the farthest tile later
# than the registers less the tile's insertion delay
set root_delay_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# SRAM clock pins
# Lead of the SRAM clock pins on the registers' mean arrival at each corner (ps). The tree is
# built at one corner and shrinks at the other, so the slow lead is set where the fast one
# still covers the SRAMs' hold.
set sram_lead {SS 90 FF 60}

# repair
set setup_margin 10
set hold_margin 5
