if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]
  set latency_limit $::env(LATENCY_LIMIT)
  set skew_limit $::env(SKEW_LIMIT)

  # sinks
  # every register clock pin and every sram clock pin of both levels, at its
  # late arrival with the sdc's derates and the port's driving cell
  set arrivals [dict create]
  set unclocked {}
  set srams 0
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      incr srams
    }
    foreach clock $clocks {
      dict lappend arrivals [get_property $clock full_name] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
  if {!$srams} {
    error "no sram clock pin among the sinks"
  }

  set figures {}
  foreach clock {clk_core apb_pclk} {
    if {![dict exists $arrivals $clock]} {
      error "$clock reaches no register"
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set latency [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend figures [list $clock [llength $sorted] $latency $skew [lindex $earliest 1] [lindex $latest 1]]

    set file [open $out/$clock.arrivals.tsv w]
    foreach sink $sorted {
      puts $file [format "%.4f\t%s" {*}$sink]
    }
    close $file
  }
} message]} {
  puts "FAIL could not run: $message"
  exit 2
}

puts "flat clock $corner, $srams sram clock pins among the sinks"
set failed 0
foreach figure $figures {
  lassign $figure clock count latency skew earliest latest
  puts "note $clock: earliest sink $earliest, latest $latest"
  foreach {name value limit} [list latency $latency $latency_limit skew $skew $skew_limit] {
    set passed [expr {$value <= $limit}]
    incr failed [expr {!$passed}]
    puts [format "%s %s %s: %.3f ns over %d sinks, at most %.2f" [expr {$passed ? "PASS" : "FAIL"}] \
      $clock $name $value $count $limit]
  }
}

# a partly annotated net is timed without part of its wire
if {$partial_count} {
  incr failed
  puts "FAIL parasitics: $partial_count drivers partially annotated, first [lindex $partial 0]"
}
if {[llength $unclocked]} {
  incr failed
  puts "FAIL unclocked: [llength $unclocked] clock pins see no clock, first [lindex $unclocked 0]"
}
puts "flat clock $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
