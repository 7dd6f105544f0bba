# diodes at the input ports
# The wire that drives an input port comes from the level above, out of this
# level's own antenna check, so every gate on an input port's net gets a diode
# placed on it, which legalization then moves beside it. A gate with a diode
# of its net within the reach gets none. With insert 0, the gates that lack
# one are only counted.
proc port_diodes {block master reach prefix insert} {
  set added 0
  set uncovered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $master} {
        lappend diodes [$inst getLocation]
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        lappend gates $inst
      }
    }
    foreach gate $gates {
      lassign [$gate getLocation] x y
      set covered 0
      foreach location $diodes {
        lassign $location diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      if {!$insert} {
        incr uncovered
        continue
      }
      set diode [odb::dbInst_create $block $master ${prefix}_$added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes [list $x $y]
      incr added
    }
  }
  return [list $added $uncovered]
}
