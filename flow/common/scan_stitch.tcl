# Scan chains stitched by location, one clock domain at a time, after global placement

set block [ord::get_db_block]

# free scan ports: inputs that drive nothing, outputs tied low or undriven
proc port_index {bterm} {
  regexp {\[(\d+)\]$} [$bterm getName] -> index
  return $index
}
proc free_scan_ports {block base io_type} {
  set free {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(\w+)\[\d+\]$} [$bterm getName] -> stem] || $stem ne $base || [$bterm getIoType] ne $io_type} continue
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      set users [llength [$net getITerms]]
      if {$io_type eq "INPUT" && $users > 0} continue
      if {$io_type eq "OUTPUT" && $users > 0} {
        set source [value_source $net]
        if {$source ne "" && ![string match TIE* [[[$source getInst] getMaster] getName]]} continue
      }
    }
    lappend free $bterm
  }
  return [lsort -integer -command {apply {{a b} { expr {[port_index $a] - [port_index $b]} }}} $free]
}
proc remove_unread {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} return
  set driver [net_driver $net]
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inst [$driver getInst]
  set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]} }]
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {$input ne "NULL"} { remove_unread $input }
  }
}

set free_inputs [free_scan_ports $block scan_in INPUT]
set free_outputs [free_scan_ports $block scan_out OUTPUT]
if {[llength $free_inputs] != [llength $free_outputs]} {
  error "scan stitch: [llength $free_inputs] free scan inputs against [llength $free_outputs] free scan outputs"
}

# scan flops by clock domain
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  # spare flops stay off the chains
  if {[string match spare_* [$inst getName]]} continue
  dict lappend scan_flops [clock_root [$inst findITerm CLK]] $inst
}

# chains
# Each domain takes the next free port bits. Its flops are ordered along a serpentine of
# horizontal bands and cut into chains of equal length.
set band_height 5.4
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_at 0
foreach {clock count} $scan_domains {
  if {![dict exists $scan_flops $clock]} { error "scan stitch: no scan flop on clock $clock" }
  set flops [dict get $scan_flops $clock]
  if {$count eq "all"} { set count [expr {[llength $free_inputs] - $port_at}] }
  if {$count < 1 || $port_at + $count > [llength $free_inputs]} {
    error "scan stitch: $count chains for $clock, [llength $free_inputs] free ports in all"
  }

  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set scan_in [lindex $free_inputs $port_at]
    set scan_out [lindex $free_outputs $port_at]
    incr port_at

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName].scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties the chain's output low: the port moves to the last flop, and the tie cell and
    # its buffers go once nothing else reads them.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_unread $old_net
    }
    $scan_out connect $previous
    puts "scan chain [$scan_in getName] -> [$scan_out getName]: [llength $members] flops on $clock"
  }
}
foreach clock [dict keys $scan_flops] {
  if {$clock ni [dict keys $scan_domains]} {
    error "scan stitch: [llength [dict get $scan_flops $clock]] scan flops on clock '$clock', which no chain takes"
  }
}
if {$port_at != [llength $free_inputs]} {
  error "scan stitch: [expr {[llength $free_inputs] - $port_at}] scan ports left without a chain"
}
