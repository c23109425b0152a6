# npe_tile floorplan: outline, rows, taps and pins

source flow/common/setup.tcl

read_views SS
read_verilog $build_dir/synth.v
link_design npe_tile
read_sdc $func_sdc
set_dont_use $dont_use_cells

# placed area
# Every flop counts at the area of its scan twin, since the swap follows the floorplan.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# outline
# A square core at 52% utilization, for the register file's wiring, on whole rows and sites.
set utilization 0.52
set row_height 0.270
set site_width 0.054
set margin 1.080
set side [expr {sqrt($cell_area / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "outline: cell area [format %.1f $cell_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $asap7_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
source flow/npe_tile/pins.tcl

write_db $build_dir/floorplan.odb
