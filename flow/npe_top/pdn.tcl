# npe_top power grid: the tile grid in the channels and strips, M7 across everything, and the
# M8 and M9 mesh

source flow/common/setup.tcl

load_stage floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# The M9 straps are the block's supply pins. M7 straps run north-south over the tiles and land
# on the tiles' M6 straps. Via arrays between M6 and M7, and between M8 and M9, get a wider cut
# pitch, since the default one breaks the cut spacing of the kit's rules.
define_pdn_grid -name top_grid -pins {M9}
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M8 and M9 mesh
# Each rail has a 1.0 um strap every 5.4 um, VSS from 6.16 um and VDD from 9.36 um, so that
# every feed point of the sign-off's power sources stays on a strap of its net. With 1.6 um
# straps every 21.6 um the south-east SRAM dropped 3.2%: M9 is thin, and most of the drop
# builds up around each feed point. The nets take a stripe command each, since one command for
# both needs a pitch of twice the width and spacing.
foreach layer {M8 M9} {
  add_pdn_stripe -grid top_grid -layer $layer -nets VSS -width 1.0 -pitch 5.4 -offset 4.0
  add_pdn_stripe -grid top_grid -layer $layer -nets VDD -width 1.0 -pitch 5.4 -offset 7.2
}

# connections
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
add_pdn_connect -grid top_grid -layers {M5 M6}
add_pdn_connect -grid top_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top_grid -layers {M7 M8}
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# tiles
# The tile's power pins are its M5 and M6 straps; the top's M7 straps join them from above.
define_pdn_grid -name tile_join -macro -cells npe_tile -halo {1 1 1 1}
add_pdn_connect -grid tile_join -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# Their supply pins run east-west on M4. Over each SRAM the grid has twice the M5, M6 and M7
# straps of the core, and its M7 straps land on the M8 mesh.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {2 2 2 2}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid sram_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
add_pdn_connect -grid sram_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram_grid -layers {M7 M8}

pdngen

write_db $build_dir/pdn.odb
