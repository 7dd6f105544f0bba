read_liberty $::env(VIEW)

set pins [get_lib_pins */$::env(CELL)/*]
if {![llength $pins]} {
  error "$::env(VIEW) holds no cell $::env(CELL) with pins"
}
puts "$::env(CELL): [llength $pins] pins"
