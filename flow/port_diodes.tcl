# diodes at the input ports
# The wire that drives an input port comes from the level above, out of this
# level's own antenna check, so every gate on an input port's net gets a diode
# placed on it, which legalization then moves beside it. A gate with a diode
# of its net within the reach gets none. With insert 0, the gates that lack
# one are only counted.
# The reach is measured between the cells' origins, or with measure gap
# between their outlines, which does not count a diode that legalization
# moved a few rows as missing. With a mark, each gate that gets a diode
# carries that property, and a marked gate gets no other but is counted, with
# the distance to the nearest diode of its net.
proc cell_distance {measure gate diode_box} {
  lassign $diode_box diode_x diode_y diode_x_max diode_y_max
  if {$measure eq "origin"} {
    lassign [$gate getLocation] x y
    return [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
  }
  set box [$gate getBBox]
  set gap_x [expr {max(0, max([$box xMin] - $diode_x_max, $diode_x - [$box xMax]))}]
  set gap_y [expr {max(0, max([$box yMin] - $diode_y_max, $diode_y - [$box yMax]))}]
  return [expr {$gap_x + $gap_y}]
}

proc port_diodes {block master reach prefix insert {measure origin} {mark ""}} {
  set added 0
  set uncovered 0
  set bare {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq $master} {
        set box [$inst getBBox]
        lappend diodes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
        lappend gates $inst
      }
    }
    foreach gate $gates {
      set nearest ""
      foreach diode_box $diodes {
        set distance [cell_distance $measure $gate $diode_box]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest <= $reach} continue
      if {!$insert || ($mark ne "" && [odb::dbIntProperty_find $gate $mark] ne "NULL")} {
        incr uncovered
        lappend bare [list [$gate getName] [$net getName] $nearest]
        continue
      }
      lassign [$gate getLocation] x y
      set diode [odb::dbInst_create $block $master ${prefix}_$added]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      if {$mark ne ""} {
        odb::dbIntProperty_create $gate $mark 1
      }
      lappend diodes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      incr added
    }
  }
  return [list $added $uncovered $bare]
}

# diodes at the hardened blocks' pins
# A block's abstract gives the top no view of the metal inside it, and the
# block's driver or gates may join the net only through a higher metal, so a
# net across the block's edge can break the antenna rule in the GDS while
# check_antennas passes. Each input pin of a block gets a diode of its own,
# and so does each gate that a block drives, unless a diode of its net lies
# within reach: pin_reach of the pin, or reach of the gate's outline. Each
# diode carries the place that it serves, so a place gets one diode only,
# however far legalization moved it: a second one lands no nearer in the rows
# that are full. A net that a tie cell drives is left out, since the tie's own
# diffusion joins it on Metal1 beside the pin. With insert 0, the places whose
# nearest diode lies beyond reach are only listed, with whether they have one
# of their own.
proc point_distance {x y diode_box} {
  lassign $diode_box diode_x diode_y diode_x_max diode_y_max
  set gap_x [expr {max(0, max($diode_x - $x, $x - $diode_x_max))}]
  set gap_y [expr {max(0, max($diode_y - $y, $y - $diode_y_max))}]
  return [expr {$gap_x + $gap_y}]
}

proc macro_diodes {block master reach pin_reach prefix insert ties} {
  set added 0
  set bare {}
  set width [$master getWidth]
  set height [$master getHeight]
  set diodes {}
  set tied_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set name [$net getName]
      if {![dict exists $diodes $name]} {
        set found {}
        set tied 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_master [$other_inst getMaster]
          if {$other_master eq $master} {
            set box [$other_inst getBBox]
            set serves [odb::dbStringProperty_find $other_inst macro_diode_serves]
            lappend found [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
              [expr {$serves eq "NULL" ? "" : [$serves getValue]}]]
          } elseif {[$other isOutputSignal] && [$other_master getName] in $ties} {
            set tied 1
          }
        }
        dict set diodes $name $found
        dict set tied_nets $name $tied
      }
      if {[dict get $tied_nets $name]} continue
      # the places that need a diode: the pin itself, or each gate it drives
      set places {}
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found_xy x y
        lappend places [list pin [$inst getName]/[[$iterm getMTerm] getName] $x $y $pin_reach ""]
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          if {![$sink isInputSignal] || [[$gate getMaster] isBlock] || [$gate getMaster] eq $master} continue
          lassign [$gate getLocation] x y
          lappend places [list gate [$gate getName] $x $y $reach $gate]
        }
      }
      foreach place $places {
        lassign $place kind what x y limit gate
        set nearest ""
        set own 0
        foreach diode [dict get $diodes $name] {
          lassign $diode diode_box serves
          if {$serves eq "$kind $what"} {
            set own 1
          }
          if {$kind eq "pin"} {
            set distance [point_distance $x $y $diode_box]
          } else {
            set distance [cell_distance gap $gate $diode_box]
          }
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
        if {$nearest ne "" && $nearest <= $limit} continue
        if {!$insert || $own} {
          if {!$insert} {
            lappend bare [list $kind $what $name $nearest $own]
          }
          continue
        }
        set diode [odb::dbInst_create $block $master ${prefix}_$added]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        odb::dbStringProperty_create $diode macro_diode_serves "$kind $what"
        dict lappend diodes $name [list [list $x $y [expr {$x + $width}] [expr {$y + $height}]] "$kind $what"]
        incr added
      }
    }
  }
  return [list $added $bare]
}

# the list of pins and gates whose nearest diode lies beyond reach, distances
# in um, and whether the place has a diode of its own
proc write_bare_places {path bare dbu} {
  set file [open $path w]
  puts $file "kind place net nearest_diode_um own_diode"
  foreach entry $bare {
    lassign $entry kind what net nearest own
    puts $file [format "%s %s %s %s %s" $kind $what $net \
      [expr {$nearest eq "" ? "none" : [format %.2f [expr {$nearest / double($dbu)}]]}] [expr {$own ? "yes" : "no"}]]
  }
  close $file
}
