source flow/handoff_lef.tcl

# antenna data
# A pin whose net reaches nothing inside the partition has no area to state,
# so it is let through without antenna lines.
set stream [open $::env(VIEW)]
set pin ""
set annotated {}
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
    dict set annotated $pin 1
  }
  if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $stream

set unconnected {}
set bare {}
foreach name $signal_pins {
  if {[dict exists $annotated $name]} continue
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unconnected $name
  } else {
    lappend bare $name
  }
}
puts "antenna data on [dict size $annotated] signal pins, none on [llength $unconnected] unconnected pins: $unconnected"
if {[llength $bare]} {
  error "connected pins without antenna data: $bare"
}
