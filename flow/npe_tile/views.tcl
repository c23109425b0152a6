# npe_tile abstract and timing view of one corner, for the top

source flow/common/setup.tcl

set corner $::env(CORNER)
set view_dir $build_dir/views
set view_name npe_tile_[string tolower $corner]

foreach lib [cell_libraries $corner] { read_liberty $lib }
read_db $build_dir/final.odb

# constraints without the driving cells
# A driving cell on the clock port would count into every arc of the model, and the top
# drives the tile's pins with its own cells.
set in [open $func_sdc]
set text [read $in]
close $in
set view_sdc $view_dir/npe_tile.views.sdc
set out [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $out

# The port budgets and the model's clock latency follow the built tree, on extracted wires.
# The wires are OpenROAD's extraction of the routed layout with the cuts' resistance
# (flow/common/openroad_extract.tcl), the same as the sign-off command's. The layout tool's own
# extraction writes the same parasitics whether the cuts have resistance or not, and the top's
# views written from it read its ports up to 22 ps apart from flat timing on sign-off's
# parasitics (the Liberty check of the integration notes).
# The view's parasitics file is a copy of that extraction.

# The views follow the sign-off timer, which times the inputs of a gate that carry one signal
# one by one, where the layout tool would time them as switching together (the Liberty check of
# the integration notes).
source $::env(LAYOUT_HOOKS)
time_shared_inputs_one_by_one

set ::clock_tree_built 1
file copy -force $::env(SPEF) $build_dir/$view_name.spef
read_spef $build_dir/$view_name.spef
read_sdc $view_sdc

write_timing_model -library_name $view_name $view_dir/$view_name.lib

# The abstract blocks M1 to M6 over the whole tile, the layers that the tile routes on.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/npe_tile.lef
}
