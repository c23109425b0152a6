# Signal pins at the places of a release's abstract, from its pin list

proc place_frozen_pins {path} {
  set block [ord::get_db_block]
  set in [open $path]
  set pin ""
  set layer ""
  set supply 0
  set placed {}
  while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer ""; set supply 0 }
      USE { if {[lindex $words 1] in {POWER GROUND}} { set supply 1 } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin eq "" || $supply} continue
        if {[lsearch -exact $placed $pin] >= 0} { error "frozen pins: $pin has more than one shape in $path" }
        lassign [lrange $words 1 4] x0 y0 x1 y1
        place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
          -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        lappend placed $pin
      }
      END { if {[lindex $words 1] eq $pin} { set pin "" } }
    }
  }
  close $in

  # every signal port of the design, and nothing else, is in the list
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
  }
  set missing {}
  foreach port $ports {
    if {[lsearch -exact $placed $port] < 0} { lappend missing $port }
  }
  if {[llength $missing] || [llength $placed] != [llength $ports]} {
    error "frozen pins: [llength $placed] placed from $path for [llength $ports] ports, missing [lrange $missing 0 4]"
  }
  puts "frozen pins: [llength $placed] pins placed from $path"
}
