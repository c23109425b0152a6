# Clock tree, port budgets against it, then setup and hold repair at SS and FF

source flow/common/setup.tcl
source flow/common/corners.tcl
source flow/common/report_stage.tcl
source flow/$design/place_settings.tcl
source flow/$design/cts_settings.tcl

load_stage_corners place
# The list of hold cells starts with this stage, and later stages add to it.
file delete $build_dir/hold_cells.txt
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers

# port buffers
# Each port must meet a buffer or an inverter before any logic; the clock gets the tree.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])
        && ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}

# clock gates in SLVT, ahead of the tree so that it balances on them
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    $inst swapMaster [[ord::get_db] findMaster [clock_cell $master]]
  }
}

# tree
# Options that only the layout tool offers come from its hook file, which flow.mk names.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
unset_dont_use [get_lib_cells [concat $clock_root_buffer $clock_buffers]]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$tree_options
set_dont_use $dont_use_cells
report_cts -out_file $build_dir/cts_tree.rpt

# Port budgets count from the mean arrival at the registers, which the tree has just set.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_stage cts_tree

# repair
# Setup repair mends the hold that its own moves break, and those buffers are hold cells too.
set before_setup [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -setup -setup_margin $setup_margin
record_new_cells hold $before_setup $hold_cell_pattern
set before_hold [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose
record_new_cells hold $before_hold

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

estimate_parasitics -placement
report_stage cts
