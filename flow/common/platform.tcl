# ASAP7 views and cell choices, shared by synthesis and layout

set asap7_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $asap7_dir/lef/asap7_tech_1x_201209.lef

# threshold flavours
# LVT carries the logic and RVT the rest. SLVT is kept for the clock trees alone, where it takes
# about 15% off the insertion delay, and stays far under its 35% share.
set vt_flavours {L R SL}

set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $asap7_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# cell libraries of one corner (SS, TT or FF), as the platform names them
proc cell_libraries {corner} {
  global asap7_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $asap7_dir/lib/NLDM/asap7sc7p5t_[format $group ${vt}VT $corner]
    }
  }
  return $files
}

# SRAM macros, typical view only
set sram_masters {fakeram_256x64 fakeram7_64x256}
set sram_lefs [lmap name $sram_masters { file join $asap7_dir lef $name.lef }]
set sram_libs [lmap name $sram_masters { file join $asap7_dir lib NLDM $name.lib }]

# cells kept out
# The scan flops come in by the swap after the floorplan. DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *_ASAP7_75t_SL}

# SLVT cells of the clock trees, freed for the tree builder alone
proc clock_cell {name} { return [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL] }


# rows and taps
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
