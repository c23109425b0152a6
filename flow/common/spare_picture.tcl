# Picture of a routed level with its spare cells highlighted

source flow/common/platform.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
if {$design eq "npe_top"} {
  foreach lef $sram_lefs { read_lef $lef }
  read_lef [file dirname $build_dir]/npe_tile/views/npe_tile.lef
}
read_def $build_dir/final.def

set block [ord::get_db_block]
if {![llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] spare_*]]} {
  error "no spare cell in $build_dir/final.def"
}
select -type Inst -name spare_* -highlight 0

# cells and macros without the wires, so that the groups stand out
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution [expr {$design eq "npe_top" ? 0.25 : 0.06}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $build_dir/spares.png
exit
