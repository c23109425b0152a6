# npe_top floorplan: outline from the tile and SRAM sizes, macros, rows, taps and pins

source flow/common/setup.tcl

read_views SS
read_verilog $build_dir/synth.v
link_design npe_top
read_sdc $func_sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]
proc size_of {master} {
  global dbu
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# macro placement on the 48 nm grid of M4 and M5
# The placer moves a macro onto its tracks, which can push one that is flush with the core's
# east or north edge past it; such a macro is placed again, lower or further west by the excess.
proc on_grid {value} {
  expr {floor($value / 0.048 + 1e-6) * 0.048}
}
proc place_inside {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orientation
  set box [[$block findInst $name] getBBox]
  set east [expr {max(0, [$box xMax] - [$core xMax]) / double($dbu)}]
  set north [expr {max(0, [$box yMax] - [$core yMax]) / double($dbu)}]
  if {$east > 0 || $north > 0} {
    [$block findInst $name] setPlacementStatus PLACED
    set x [expr {[on_grid $x] - 0.048 * ceil($east / 0.048)}]
    set y [expr {[on_grid $y] - 0.048 * ceil($north / 0.048)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}
set tiles [instances_of npe_tile]
set context_srams [instances_of fakeram7_64x256]
set feeder_srams [instances_of fakeram_256x64]
lassign [size_of [$db findMaster npe_tile]] tile_width tile_height
lassign [size_of [$db findMaster fakeram7_64x256]] context_width context_height
lassign [size_of [$db findMaster fakeram_256x64]] feeder_width feeder_height

# outline
# Two rows of four tiles with plain channels between them, a row of context SRAMs above and
# below, and the feeder strip on the west edge that takes up the rest of a 1.6:1 rectangle.
set margin 2.16
set channel 12.0
set sram_gap 6.0
set aspect 1.6
set core_height [expr {2 * $context_height + 2 * $sram_gap + 2 * $tile_height + $channel}]
set core_height [expr {ceil($core_height / 0.27) * 0.27}]
set core_width [expr {ceil(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / 0.054) * 0.054}]
set strip_width [expr {$core_width - 4 * $tile_width - 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: die %.3f x %.3f um, feeder strip %.1f um wide" $die_width $die_height $strip_width]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $asap7_dir/openRoad/make_tracks.tcl

# tiles
# Tiles 0 to 3 form the bottom row, unmirrored with the channel edge north; tiles 4 to 7 the
# top row, mirrored about the x axis. Column 0 is next to the feeder.
# Column and row pitches are rounded down to the grid, so that no channel grows past its width.
set column_pitch [on_grid [expr {$tile_width + $channel}]]
set row_pitch [on_grid [expr {$tile_height + $channel}]]
set first_column_x [on_grid [expr {$margin + $strip_width}]]
set bottom_row_y [on_grid [expr {$margin + $context_height + $sram_gap}]]
set top_row_y [expr {$bottom_row_y + $row_pitch}]
foreach tile $tiles {
  regexp {(\d+)} [$tile getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$first_column_x + $column * $column_pitch}]
  if {$index < 4} {
    place_inside [$tile getName] $x $bottom_row_y R0
  } else {
    place_inside [$tile getName] $x $top_row_y MX
  }
}

# context SRAMs
# Each stands at the east end of its tile's column, south of a bottom tile or north of a top
# tile, flush with the core edge. Its pins are on its west edge, towards the interface logic
# that shares the row with it.
foreach sram $context_srams {
  regexp {(\d+)} [$sram getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$first_column_x + $column * $column_pitch + $tile_width - $context_width}]
  if {$index < 4} {
    place_inside [$sram getName] $x $margin R0
  } else {
    set y [expr {$margin + $core_height - $context_height}]
    place_inside [$sram getName] $x $y MX
  }
}

# feeder SRAMs
# Flush with the west core edge on either side of the central channel, mirrored so that their
# pins face east, towards the feeder logic.
set channel_middle [expr {$top_row_y - $channel / 2}]
foreach sram $feeder_srams side {-1 1} {
  set y [expr {$side < 0 ? $channel_middle - $channel / 2 - $feeder_height : $channel_middle + $channel / 2}]
  place_inside [$sram getName] $margin $y MY
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

# pins
source flow/npe_top/pins.tcl

write_db $build_dir/floorplan.odb
