# laypnr's own commands and options, sourced by the layout scripts through LAYOUT_HOOKS

# The tree builder spends skew on timing unless -max_skew bounds it.
if {[info exists clock_max_skew]} {
  set tree_options [list -max_skew $clock_max_skew]
}
# slew that the leaves of the tree aim at, at the registers
if {[info exists clock_max_slew]} {
  lappend tree_options -max_slew $clock_max_slew
}

# Inputs of one gate that carry one signal are timed one by one, as the sign-off timer times
# them. laypnr times them as switching together unless told otherwise.
proc time_shared_inputs_one_by_one {} {
  set_joint_inputs 0
}

# The top's clock tree and routing stages call the procedures below.

# Estimates follow the extraction rules instead of the platform's wire values.
proc estimates_follow_extraction {rules} {
  set_extraction_rules_file $rules
}

# clock arrival at a pin at one corner, midway between early and late (ps); empty if unclocked
proc pin_clock_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# The tree builder spends skew on timing unless a limit bounds it.
proc build_clock_tree {max_skew args} {
  if {[info exists ::clock_max_slew]} { lappend args -max_slew $::clock_max_slew }
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# routing layers of one net, kept by the router
proc keep_net_layers {net_name layers} {
  set_net_routing -layers $layers [get_nets $net_name]
}

# Nets of ports under case analysis keep all their loads unless asked for.
proc repair_design_all_nets {args} {
  repair_design -case_ports {*}$args
}

# hold repair of the ends that miss the margin alone, under a cap on buffers
proc repair_missed_hold {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}

# extraction of the routed layout, handed to the timer
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# hold repair on the routed layout: extraction, repair, new routes and extraction again
proc repair_routed_hold {margin rules} {
  repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $rules] -skip_design -rounds 2
}

# ECO on a routed database: begin_layout_edits before the edits opens the router's incremental
# session, route_layout_edits then places the new cells, routes the changed nets, runs the
# detailed router and extracts the result, and closes the session.
proc begin_layout_edits {} {
  follow_edits
}

proc route_layout_edits {} {
  follow_edits -detailed -extract_args [list -ext_model_file $::asap7_dir/rcx_patterns.rules]
}
