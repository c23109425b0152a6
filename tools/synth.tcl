# Synthesis of one level with gatesyn, from the repository root:
#   gatesyn tools/synth.tcl DESIGN OUT_DIR THREADS SOURCES...

lassign $argv design out_dir threads
set sources [lrange $argv 3 end]
source flow/common/platform.tcl

set_thread_count $threads

# libraries
# The cell libraries come first, since the first one sets the units (ps, fF).
foreach lib [cell_libraries SS] { read_liberty $lib }
foreach lib $sram_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set_dont_use $dont_use_cells

# sources
if {$design eq "npe_top"} {
  read_rtl -blackbox npe_tile
}
read_rtl -top $design {*}$sources

# registers
# Registers keep their names and polarity, so that the sign-off checks and the equivalence
# check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/$design.func.sdc

synthesize -effort high -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v
