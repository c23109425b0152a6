# Spare cells: created from the level's plan, fixed at their planned sites and tied

source flow/common/setup.tcl

load_stage scan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# clocks of the spare flops
# A spare flop sits on the tree from the start, so that a change in metal never adds a sink to it.
# Its group's line of the plan names the clock port, the ring clock beside the ring registers.
proc spare_clock {port} {
  global block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "spares: no clock port $port" }
  return [$bterm getNet]
}

# inputs tied high; every other input of a spare is tied low
set high_inputs {NAND2* AND2*}

# cells
set plan [open flow/$design/spare_sites.txt]
set created 0
set groups {}
set group_clock {}
while {[gets $plan line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name master_name x y orient group kind clock
  dict set group_clock $group $clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no cell $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "spares: $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict lappend groups $group $inst
  incr created
}
close $plan

# ties
# Each group has its own pair of tie cells, whose nets reach no cell outside the group.
set tied 0
dict for {group insts} $groups {
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} { [$inst findITerm L] connect $low; continue }
    if {[string match TIEHI* $master]} { [$inst findITerm H] connect $high; continue }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect [spare_clock [dict get $group_clock $group]]
        continue
      }
      set level_high 0
      foreach pattern $high_inputs {
        if {[string match $pattern $master]} { set level_high 1 }
      }
      $iterm connect [expr {$level_high ? $high : $low}]
      incr tied
    }
  }
  foreach net [list $low $high] { $net setDoNotTouch 1 }
}

# Sizing, buffering and repair leave the gates and ties alone. The flops stay free, since the
# tree builder must connect their clock pins.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect

puts "spares: $created cells in [dict size $groups] groups, $tied inputs tied"
write_db $build_dir/spares.odb
