source flow/load.tcl
source flow/figures.tcl
source $::env(LEVEL_DIR)/clock.tcl
load_design place.odb
set block [ord::get_db_block]
set reports $build/reports

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers

# sram clock pins
# The builder would put the banks on a macro tree of their own, balanced apart
# from the registers that capture their read data, so their clock pins leave
# the net here and join the register tree once it is built. The partitions
# stay on their gated nets, where the builder balances each by the insertion
# delay that its view gives.
set srams {}
foreach inst [$block getInsts] {
  if {[is_sram $inst]} {
    lappend srams $inst
    [$inst findITerm A_CLK] disconnect
  }
}

# linker trunk
# The linker's registers run 3.6 mm along the strip, and the builder's H-tree
# over so flat an area joined leaf clusters to branches a millimetre away,
# for 1 ns of skew. A binary trunk of buffers along the strip first splits
# them into equal lengths, and the builder grows a tree from each tap and
# balances it against the other branches.
set gated_net [$block findNet linker_clk]
set sinks {}
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
  }
}
set xs [lsort -integer [lmap sink $sinks {lindex $sink 0}]]
set trunk_y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
set trunk_buffer [[ord::get_db] findMaster $cts_root_buffer]
set taps {}
proc grow_trunk {block master net low high level y} {
  set name ${level}_[llength $::taps]_[expr {$low / 1000}]
  set buffer [odb::dbInst_create $block $master linker_trunk_buffer_$name]
  $buffer setLocation [expr {($low + $high) / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block linker_trunk_$name]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  if {$level == 0} {
    lappend ::taps [list $low $high $out]
    return
  }
  set middle [expr {($low + $high) / 2}]
  grow_trunk $block $master $out $low $middle [expr {$level - 1}] $y
  grow_trunk $block $master $out $middle $high [expr {$level - 1}] $y
}
grow_trunk $block $trunk_buffer $gated_net [lindex $xs 0] [expr {[lindex $xs end] + 1}] $trunk_levels $trunk_y
foreach sink $sinks {
  lassign $sink x y iterm
  foreach tap $taps {
    lassign $tap low high net
    if {$x >= $low && $x < $high} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}
puts "linker trunk: [llength $sinks] sinks on [llength $taps] taps"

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
# each bank joins the tree on the net that feeds most of its capture
# registers' leaf buffers, and moves a level up while that net is at the
# fanout limit or the bank's clock leads those registers by less than
# sram_clock_lead at either corner
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        error "[$net getName] is the root of its tree"
      }
      return [$input getNet]
    }
  }
  error "[$net getName] has no driving buffer"
}
set delay_master [[ord::get_db] findMaster $sram_delay_master]
set dbu [$block getDbUnitsPerMicron]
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

  # A level up the tree can leave the bank 0.4 ns ahead, which widens the flat
  # skew and takes that time from the bank's address and data inputs. Buffers
  # go in front of its clock pin for as long as it stays sram_clock_lead ahead.
  set added 0
  while 1 {
    set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]_clock_delay_$added
    set buffer [odb::dbInst_create $block $delay_master ${name}_buffer]
    lassign [$clock_pin getAvgXY] found x y
    $buffer setLocation [expr {round($x)}] [expr {round($y - $sram_delay_offset * $dbu)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block $name]
    $out setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $clock_pin connect $out
    estimate_parasitics -placement
    set delayed [lmap corner $::env(CORNERS) {sram_clock_lead $sram $corner}]
    if {[tcl::mathfunc::min {*}$delayed] < $sram_clock_lead} {
      $clock_pin disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      $clock_pin connect $net
      estimate_parasitics -placement
      break
    }
    set net $out
    set leads $delayed
    incr added
  }
  puts [format "%s/A_CLK after %d delay buffers, %.3f and %.3f ns ahead" [$sram getName] $added {*}$leads]
}

# partition branches
# The builder balances each partition by its view's insertion delay, but left
# the partitions' registers 0.4 to 0.6 ns ahead of the linker's. Buffers go
# ahead of each detector's gate, which delays the partition and its port
# registers alike, until the middle of the partition's registers reaches the
# mean of the top's registers at the slow corner.
lassign [partition_insertion slow] inner_min inner_max
set delay_buffer [[ord::get_db] findMaster $partition_delay_buffer]
foreach inst [$block getInsts] {
  if {![regexp {^u_gate_detector(\d)\.} [$inst getName] -> index]} continue
  set clock_pin [$inst findITerm CLK]
  set added 0
  while 1 {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk_core] name pins means
    set target [expr {1e9 * [dict get $means slow]}]
    set middle [expr {[clock_arrival u_detector$index/clk_core slow] + ($inner_min + $inner_max) / 2}]
    if {$middle >= $target - $partition_delay_step / 2} break
    set net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_buffer partition_delay_buffer_${index}_$added]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block partition_delay_${index}_$added]
    $out setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $clock_pin connect $out
    incr added
  }
  puts [format "u_detector%d: %d delay buffers, registers %.3f to %.3f ns against a mean of %.3f ns" $index $added \
    [expr {$middle - ($inner_max - $inner_min) / 2}] [expr {$middle + ($inner_max - $inner_min) / 2}] $target]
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
set flat_missed [write_flat_clock_figures $file $block]
set late [write_top_sram_clock_figures $file $block]
write_area_figures $file $block
close $file
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/cts.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts.drv.rpt
if {$late} {
  error "an sram is clocked after its capture registers"
}
if {$flat_missed} {
  puts "flat insertion delay or skew over its limit, see $reports/cts.rpt"
}

write_db $build/cts.odb
