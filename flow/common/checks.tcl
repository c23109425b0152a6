# Checks of a placed stage in one mode; any fault fails the session

source flow/common/setup.tcl

set mode $::env(MODE)
set stage $::env(STAGE)
set faults {}

# names that match nothing
# Each pattern given to a query of the constraints must find something, unless -quiet says
# that it may not.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::checked_QUERY -quiet {*}$options $pattern]]} {
          lappend ::faults "constraints: QUERY $pattern matches nothing"
        }
      }
    }
    return [::checked_QUERY {*}$args]
  }]
}

foreach lib [cell_libraries SS] { read_liberty $lib }
if {$design eq "npe_top"} {
  foreach lib $sram_libs { read_liberty $lib }
  read_liberty $tile_view_dir/npe_tile_ss.lib
}
read_db $build_dir/$stage.odb
read_sdc constraints/$design.$mode.sdc
source $asap7_dir/setRC.tcl

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ""
  rename ::checked_$query ::$query
}

# unconstrained endpoints
# The timer also lists endpoints that only a set_max_delay bounds, such as the reset
# synchronizers' first stages; those count as constrained when a bounded path reaches them.
estimate_parasitics -placement
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $setup_report
foreach line [split $setup_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    if {[regexp -nocase {unclocked|no clock} $line]} { lappend faults "timing: $name" }
    continue
  }
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} { set endpoint [get_ports -quiet $name] }
  if {[llength $endpoint]} {
    with_output_to_variable paths { report_checks -to $endpoint -format end }
    if {[regexp {\((MET|VIOLATED)\)} $paths]} continue
  }
  lappend faults "timing: unconstrained endpoint $name"
}

# macros
# Every macro is fixed, inside the core, clear of the others and of the rows.
proc boxes_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  foreach other $macros {
    if {[$other getName] <= $name} continue
    if {[boxes_overlap $box [$other getBBox]]} { lappend faults "macro $name overlaps [$other getName]" }
  }
  foreach row [$block getRows] {
    if {[boxes_overlap $box [$row getBBox]]} {
      lappend faults "macro $name overlaps row [$row getName]"
      break
    }
  }
}

# supplies
# Every cell's supply pins are on VDD or VSS, and both grids reach every cell.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Before detailed placement the cells stand off the rails, so only the grid itself is checked.
set grid_check [expr {$stage eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT $fault" }
  error "[llength $faults] faults in $design $stage ($mode)"
}
puts "checks of $design $stage ($mode): no fault"
