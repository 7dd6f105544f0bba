if {[catch {
  source [file join [file dirname [info script]] flat_design.tcl]

  foreach window {idle busy} {
    read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_[string toupper $window])
    report_activity_annotation
    report_power -digits 6 > $out/$window.power.rpt
    report_power -digits 6 -format json > $out/$window.power.json
  }
} message]} {
  puts "FAIL could not run: $message"
  exit 2
}
puts "POWER DONE"
