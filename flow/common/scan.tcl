# Scan flop swap: every DFFHQN becomes its SDFH twin, but for synchronizer first stages

source flow/common/setup.tcl

load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# first stages
# Every synchronizer wrapper names its first stage sync_stage1. It keeps its plain flop, since a
# chain must neither run through it nor end on it.
set first_stage_pattern {*sync_stage1*}

# swap
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[string match $first_stage_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  # SDFH has two more pins than DFFHQN, so the flop is built anew under its own name.
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  $inst rename ${name}.plain
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "  kept $name" }

write_db $build_dir/scan.odb
