# Cut resistances of the platform's wire values, set on the technology's cut layers
#
# The technology LEF gives the cuts no resistance, so an extraction without this reads every
# via as a short; the platform's wire values give them in kilo-ohms. The sign-off command's
# extraction counts them, and so does every extraction of the flow that timing is judged on.
proc set_cut_resistance {asap7_dir} {
  set in [open $asap7_dir/setRC.tcl]
  set found 0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
      incr found
    }
  }
  close $in
  if {$found == 0} { error "no via resistance in the platform's wire values" }
}
