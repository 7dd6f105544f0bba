if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  # slack
  set figures [dict create]
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e6} {
      error "no constrained $check path"
    }
    dict set figures ${check}_wns_ns $worst
    dict set figures ${check}_tns_ns [total_negative_slack -$side]
    report_checks -path_delay $side -group_path_count 20 -fields {cap slew fanout} -digits 3 > $out/$check.rpt
  }

  # paths across the partition boundary
  set boundary [get_pins [lmap inst $partitions { string cat $inst /* }]]
  set crossing {}
  foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -through $boundary -group_path_count 20 -fields {cap slew fanout} -digits 3 \
      > $out/${check}_boundary.rpt
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack]
    if {![llength $ends]} {
      error "no $check path crosses the partition boundary"
    }
    dict set figures ${check}_boundary_wns_ns [get_property [lindex $ends 0] slack]
    foreach end $ends {
      lappend crossing [format "%-6s %8.3f ns  %s -> %s" $check [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
} message]} {
  puts "FAIL could not run: $message"
  exit 2
}

set file [open $out/summary.txt w]
dict for {name value} $figures {
  puts $file [format "%-22s %.3f" $name $value]
}
dict for {clock arrivals} $references {
  dict for {name value} $arrivals {
    puts $file [format "%-22s %.3f" ${clock}_${name}_arrival_ns $value]
  }
}
puts $file "partially_annotated    $partial_count"
close $file

puts "flat timing $mode $corner"
foreach line $crossing {
  puts "boundary $line"
}
set failed 0
foreach check {setup hold} {
  set wns [dict get $figures ${check}_wns_ns]
  set passed [expr {$wns >= 0.0}]
  incr failed [expr {!$passed}]
  puts [format "%s %s: wns %.3f ns, tns %.3f ns, across the boundary %.3f ns" [expr {$passed ? "PASS" : "FAIL"}] \
    $check $wns [dict get $figures ${check}_tns_ns] [dict get $figures ${check}_boundary_wns_ns]]
}

# a partly annotated net is timed without part of its wire
if {$partial_count} {
  incr failed
  puts "FAIL parasitics: $partial_count drivers partially annotated, first [lindex $partial 0]"
}
puts "flat timing $mode $corner: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
