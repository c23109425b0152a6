# Stage set-up shared by both levels

source flow/common/platform.tcl

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set func_sdc constraints/$design.func.sdc
set_thread_count $::env(THREADS)

# hardened tile views, for the top
set tile_view_dir [file dirname $build_dir]/npe_tile/views

# LEF and Liberty of one corner (SS, TT or FF)
proc read_views {corner} {
  global tech_lef cell_lefs sram_lefs sram_libs design tile_view_dir
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  foreach lib [cell_libraries $corner] { read_liberty $lib }
  if {$design eq "npe_top"} {
    foreach lef $sram_lefs { read_lef $lef }
    read_lef $tile_view_dir/npe_tile.lef
    foreach lib $sram_libs { read_liberty $lib }
    read_liberty $tile_view_dir/npe_tile_[string tolower $corner].lib
  }
}

# the database of an earlier stage, with its constraints and wire values
proc load_stage {stage {corner SS}} {
  global build_dir func_sdc asap7_dir design tile_view_dir
  foreach lib [cell_libraries $corner] { read_liberty $lib }
  if {$design eq "npe_top"} {
    foreach lib $::sram_libs { read_liberty $lib }
    read_liberty $tile_view_dir/npe_tile_[string tolower $corner].lib
  }
  read_db $build_dir/$stage.odb
  read_sdc $func_sdc
  source $asap7_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
