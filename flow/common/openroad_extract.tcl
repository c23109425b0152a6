# Parasitics of a routed DEF by OpenROAD's extractor, with the platform's via resistances, as
# the sign-off command extracts them
#
# The layout tool's own extraction read the top's register tree about 18 ps earlier at SS than
# the sign-off command's extraction of the same layout (flat timing of the four-buffer trunk:
# 585.5 ps of insertion on the layout tool's extraction, 603.2 ps on sign-off's). The top's
# trunk trim and its clock balance are measured on this extraction instead.

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $sram_lefs { read_lef $lef }
# the tile's abstract, for the top; the tile's own extraction names none
if {$::env(TILE_LEF) ne ""} { read_lef $::env(TILE_LEF) }
read_def $::env(DEF)

source flow/common/cut_resistance.tcl
set_cut_resistance $asap7_dir

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(SPEF)
