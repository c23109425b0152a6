# Two-corner loading and figures for the stages behind the clock tree

# Setup is judged at SS and hold at both, so repairs see SS and FF together. The corner
# names must come before any library is read.
set timing_corners {SS FF}

proc load_stage_corners {stage} {
  global build_dir func_sdc asap7_dir design tile_view_dir timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [cell_libraries $corner] { read_liberty -corner $corner $lib }
    if {$design eq "npe_top"} {
      foreach lib $::sram_libs { read_liberty -corner $corner $lib }
      read_liberty -corner $corner $tile_view_dir/npe_tile_[string tolower $corner].lib
    }
  }
  read_db $build_dir/$stage.odb
  read_sdc $func_sdc
  source $asap7_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# worst setup slack, setup TNS and worst hold slack of one corner, in ps
proc corner_slacks {corner} {
  set scene [sta::find_scene $corner]
  lmap value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                [sta::worst_slack_scene $scene min]] { sta::time_sta_ui $value }
}
