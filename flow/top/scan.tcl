source flow/load.tcl
load_design synth.v
set block [ord::get_db_block]

# buffers that abc left behind
remove_buffers

# scan flops
# Synchronizer first stages stay plain flops, so that no chain can end on one.
set file [open $build/synchronizers.txt]
set synchronizers {}
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "synchronizer stage $name is not in the netlist"
  }
  lappend synchronizers $inst
}
close $file
foreach inst $synchronizers {
  $inst setDoNotTouch 1
}
scan_replace
foreach inst $synchronizers {
  $inst setDoNotTouch 0
}

# shift enable
# Every scan flop takes scan_en from the start, so that placement and repair
# see its real fanout. The scan inputs are joined when the chains are stitched.
set enable [[$block findBTerm $scan_enable_port] getNet]
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $enable
  incr flops
}
puts "scan flops: $flops of [expr {$flops + [llength $synchronizers]}] registers"

write_db $build/scan.odb
