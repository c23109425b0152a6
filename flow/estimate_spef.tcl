# Estimated parasitics of a placed level as SPEF, for flat timing before routing

source flow/common/platform.tcl

set design $::env(DESIGN)
set def_file $::env(DEF)
set spef_file $::env(SPEF)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib [cell_libraries SS] { read_liberty $lib }
if {$design eq "npe_top"} {
  foreach lef $sram_lefs { read_lef $lef }
  foreach lib $sram_libs { read_liberty $lib }
  read_lef $::env(TILE_LEF)
}
read_def $def_file
source $asap7_dir/setRC.tcl

estimate_parasitics -placement -spef_file $spef_file
puts "estimated parasitics of $design written to $spef_file"
