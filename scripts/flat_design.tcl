# both levels as one flat design, for one mode and one corner
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

foreach name {LIBS TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC} {
  foreach path $::env($name) {
    if {![file readable $path]} {
      error "$path is missing"
    }
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes sdl_top

set partitions {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "sdl_detector"} {
    lappend partitions [get_full_name $inst]
  }
}
if {[llength $partitions] != 4} {
  error "the top holds [llength $partitions] partitions instead of 4"
}

# parasitics
# Each partition's nets are read under its instance name, and OpenSTA joins
# the two halves of every net that crosses the boundary. Reading the top's
# file again on its own undoes the join.
read_spef $::env(TOP_SPEF)
foreach inst $partitions {
  read_spef -path $inst $::env(PARTITION_SPEF)
}

# constraints of the top
# the partitions' port budgets are left out, because flat every path inside
# them starts and ends at registers on the top's own clocks
set ::clock_tree_built 1

# The top's sign-off sees the partitions and srams as macros and counts the
# port delays from the mean clock arrival over the top's own registers. Flat,
# the partitions' registers and the srams would join that mean, so register
# clock pins are narrowed to the top's own cells until the references below
# are reported.
rename ::sta::find_register_clk_pins ::sta::find_every_register_clk_pin
proc ::sta::find_register_clk_pins {args} {
  set top [top_instance]
  set pins {}
  foreach pin [find_every_register_clk_pin {*}$args] {
    set inst [$pin instance]
    if {[$inst parent] eq $top && ![get_property [$inst liberty_cell] is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

foreach sdc $::env(SDC) {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {Warning|Error} $messages]} {
    error "$sdc names objects that the flat design lacks"
  }
}
set_propagated_clock [all_clocks]

# port delay references
# arrivals are midway between early and late, as the sign-off's sdc.tcl takes them
set references {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {![dict size $means]} {
    error "$name reaches none of the top's own registers"
  }
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  dict set references $name mean $mean
  set line [format "note %s reference: mean arrival %.3f ns over %d registers of the top" $name $mean [dict size $pins]]
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set pin $::clock_arrival::chosen($key)
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $pins $pin]] 0]]
    dict set references $name reference_pin $arrival
    append line [format ", port delays from %s at %.3f ns" [get_full_name $pin] $arrival]
  }
  puts $line
}
rename ::sta::find_register_clk_pins {}
rename ::sta::find_every_register_clk_pin ::sta::find_register_clk_pins

# annotation
# drivers of nets that reach nothing (tree dummy loads, unused inputs) carry
# no parasitics and are left out
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers.\n(.*)$} \
        $annotation -> count missing partial_count partial_report]} {
  error "unparsed parasitic annotation report"
}
set unannotated {}
sta::redirect_string_begin
foreach name [split [string trim $missing] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
sta::redirect_string_end
if {[llength $unannotated]} {
  error "[llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]"
}
set partial {}
foreach line [split $partial_report \n] {
  if {[regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  }
}
if {[llength $partial] != $partial_count} {
  error "unparsed list of partially annotated drivers"
}
puts "parasitics: [expr {$count - [llength $unannotated]}] drivers without loads left out, $partial_count partially annotated"
