# read data capture
# Each bank's read data is registered right under its pins, with no logic in
# that cycle, because the macro's clock-to-output leaves about 1.3 ns for
# wire. The pins are 11.24 um apart and a scan flop is 16.8 um wide, so even
# bits take the row under the halo and odd bits the row below it.
set capture_count 0
foreach inst $banks {
  lassign [lindex $bank_boxes [lsearch $banks $inst]] left bottom
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set register {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && [[$sink getMTerm] getName] eq "D"} {
        set register [$sink getInst]
      }
    }
    if {$register eq ""} {
      error "[$inst getName]/A_DOUT\[$bit\] drives no register"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set width [expr {[[$register getMaster] getWidth] / double($dbu)}]
    set y [expr {$bottom - $macro_halo - ($bit % 2 + 0.5) * $row_height}]
    place_on_row $register [expr {$pin_x / double($dbu) - $width / 2}] $y
    incr capture_count
  }
}
if {$capture_count != 4 * 64} {
  error "placed $capture_count read capture registers, expected [expr {4 * 64}]"
}

set file [open $build/reports/floorplan.txt a]
puts $file "read capture registers: $capture_count under the bank pins"
close $file
