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
