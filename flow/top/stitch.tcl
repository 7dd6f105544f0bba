proc nearest_first {start insts} {
  lassign $start x y
  set left {}
  foreach inst $insts {
    lassign [$inst getLocation] px py
    lappend left [list $px $py $inst]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# registers by clock
set core_flops {}
set apb_flops {}
foreach {clock flops} {clk_core core_flops apb_pclk apb_flops} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend $flops $inst
    }
  }
}

# chain heads and tails
# Chains 0 to 3 leave u_detector3 and take a share of the top's clk_core
# registers, split from west to east. Chain 4 takes the apb_pclk registers
# from scan_in[4], which the RTL passes straight to scan_out[4].
set last_partition [$block findInst u_detector3]
set core_flops [lmap entry [lsort -real -index 0 [lmap inst $core_flops {
  list [lindex [$inst getLocation] 0] $inst
}]] {lindex $entry 1}]
set share [expr {int(ceil([llength $core_flops] / 4.0))}]
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  set head [$last_partition findITerm scan_out\[$chain\]]
  lassign [$head getAvgXY] found x y
  dict set chains $chain [list [$head getNet] [list $x $y] \
    [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]]
}
set head [$block findBTerm scan_in\[4\]]
lassign [$head getFirstPinLocation] found x y
dict set chains 4 [list [$head getNet] [list $x $y] $apb_flops]

# stitching
set file [open $build/reports/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry net start flops
  set tail [$block findBTerm scan_out\[$chain\]]
  set old [$tail getNet]
  $tail disconnect

  # A head net that keeps the port's name reads as a second driver of the
  # port in the written netlist.
  if {[$old getName] eq [$tail getName]} {
    $old rename scan_chain${chain}_head
  }
  if {$old ne $net && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[[$driver getMaster] isCore]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }

  set order [nearest_first $start $flops]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_chain${chain}_[llength $order]_[$inst getId]]
      $output connect $net
    }
  }
  $tail connect $net
  puts $file [format "chain %d: %d registers, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $file
