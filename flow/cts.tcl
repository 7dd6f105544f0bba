source flow/load.tcl
source flow/figures.tcl
load_design place.odb
set block [ord::get_db_block]
set reports $build/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# scan port buffers
# the chains are stitched after the ports were buffered, so each scan port
# that still meets a flop or shares its net with logic gets a buffer here,
# placed at the port and legalized with the repair cells. The port keeps its
# net, and the cells on it move to a net of their own behind the buffer.
set master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master ${label}_buffer]
  set logic_net [odb::dbNet_create $block ${label}_logic]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $logic_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $logic_net
  } else {
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm X] connect $net
  }
  set pin [$bterm getBBox]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {[$core yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# sram clock pins
# the builder would put the srams on a macro tree of their own, balanced apart
# from the registers that capture their read data, so their clock pins leave
# the net here and join the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# tree
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets

# constraints on the built tree
set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
  read_sdc $sdc
}

# sram clocks
# each sram joins the tree on the net that feeds most of its capture
# registers' leaf buffers, and moves a level up while that net is at the
# fanout limit or the sram's clock leads those registers by less than
# sram_clock_lead at either corner
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  error "[$net getName] has no driving buffer"
}
foreach sram $srams {
  set counts {}
  foreach register [capture_registers $sram] {
    dict incr counts [driver_input [[$register findITerm CLK] getNet]]
  }
  set net [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set clock_pin [$sram findITerm A_CLK]
  while 1 {
    if {[llength [$net getITerms]] <= $clock_max_fanout} {
      $clock_pin connect $net
      estimate_parasitics -placement
      set leads {}
      foreach corner $::env(CORNERS) {
        lappend leads [sram_clock_lead $sram $corner]
      }
      if {[tcl::mathfunc::min {*}$leads] >= $sram_clock_lead} {
        break
      }
      $clock_pin disconnect
    }
    set net [driver_input $net]
  }
  puts [format "%s/A_CLK on %s, %.3f and %.3f ns ahead" [$sram getName] [$net getName] {*}$leads]
}

# timing repair at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
set file [open $reports/cts.rpt w]
puts $file "stage            cts"
write_timing_figures $file
write_clock_figures $file
set late [write_sram_clock_figures $file $block]
write_area_figures $file $block
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt
if {$late} {
  error "an sram is clocked after its capture registers"
}

write_db $build/cts.odb
