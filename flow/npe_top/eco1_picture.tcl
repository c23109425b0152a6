# Picture of ECO 1's area of the top: the last tap-bus stations with the added cells and their nets

source flow/common/platform.tcl
set build_dir $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $sram_lefs { read_lef $lef }
read_lef [file dirname $build_dir]/npe_tile/views/npe_tile.lef
read_def $build_dir/final.def

# the added cells and the nets on their pins, highlighted over the rest
set block [ord::get_db_block]
set cells [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] eco1_*]
if {![llength $cells]} { error "no cell of ECO 1 in $build_dir/final.def" }
select -type Inst -name eco1_* -highlight 0
select -type Net -name eco1_* -highlight 1

# window over both lanes' last stations, which stand west of the first tile column
save_image -area {60 158 104 178} -resolution 0.02 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/eco1_area.png
exit
