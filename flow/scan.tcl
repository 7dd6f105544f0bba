source flow/load.tcl
load_design synth.v
set block [ord::get_db_block]

# buffers that abc left behind
remove_buffers

# scan outputs
# the rtl ties every scan output to one constant net, so each gets a net of
# its own before stitching drives it from its chain
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm [string map [list {{}} $chain] $scan_out_pattern]]
  set constant [$bterm getNet]
  $bterm disconnect
  $bterm connect [odb::dbNet_create $block [string map {[ _ ] {}} [$bterm getName]]]
  if {[llength [$constant getITerms]] == 1 && [llength [$constant getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$constant getITerms] 0] getInst]
    odb::dbNet_destroy $constant
  }
}

# scan flops
# synchronizer first stages stay plain flops so that no chain ends on one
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
set_dft_config -max_chains $scan_chains -clock_mixing no_mix \
  -scan_in_name_pattern $scan_in_pattern \
  -scan_out_name_pattern $scan_out_pattern \
  -scan_enable_name_pattern $scan_enable_pattern
report_dft_config
scan_replace
foreach inst $synchronizers {
  $inst setDoNotTouch 0
}

# tie cells
# every flop has a reset pin, so each one without a reset gets its own tie
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells [file dirname $tie]] 0] library]]
  repair_tie_fanout $library/$tie
}

write_db $build/scan.odb
