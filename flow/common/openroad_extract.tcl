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
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance; the platform's wire values do (kilo-ohms).
set in [open $asap7_dir/setRC.tcl]
set found 0
foreach line [split [read $in] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr found
  }
}
close $in
if {$found == 0} { error "no via resistance in the platform's wire values" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_dir/rcx_patterns.rules
write_spef $::env(SPEF)
