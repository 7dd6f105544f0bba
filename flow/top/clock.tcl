# partition insertion delay
# the view's min and max clock tree paths are the earliest and the latest
# arrival at the partition's registers after its clock pin
proc partition_insertion {corner} {
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    if {![string match sdl_detector_* [file tail $lib]]} continue
    set file [open $lib]
    set text [read $file]
    close $file
    set delays {}
    foreach side {min max} {
      set pattern "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
      if {![regexp $pattern $text -> delay]} {
        error "[file tail $lib] gives no ${side}_clock_tree_path"
      }
      lappend delays $delay
    }
    return $delays
  }
  error "no partition view for the $corner corner"
}

proc is_sram {inst} {
  return [expr {[$inst findITerm A_CLK] ne "NULL"}]
}

# flat arrivals
# every clk_core register of the top, every sram clock pin, and the earliest
# and latest register behind each partition's clock pin, from the port
proc flat_arrivals {block corner} {
  lassign [::clock_arrival::measure clk_core] name pins means
  lassign [partition_insertion $corner] inner_min inner_max
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [expr {1e9 * [dict get $corners $corner]}]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[is_sram $inst]} {
      lappend arrivals [clock_arrival [$inst getName]/A_CLK $corner]
    } else {
      set arrival [clock_arrival [$inst getName]/clk_core $corner]
      lappend arrivals [expr {$arrival + $inner_min}] [expr {$arrival + $inner_max}]
    }
  }
  return [lsort -real $arrivals]
}

proc write_flat_clock_figures {file block} {
  set missed 0
  foreach corner $::env(CORNERS) {
    set arrivals [flat_arrivals $block $corner]
    set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    puts $file [format "%-16s %.3f to %.3f ns" "flat $corner" [lindex $arrivals 0] [lindex $arrivals end]]
    puts $file [format "%-16s %.3f ns" "flat skew $corner" $skew]
    if {[lindex $arrivals end] > $::flat_latency_limit || $skew > $::flat_skew_limit} {
      set missed 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [is_sram $inst]} continue
    foreach corner $::env(CORNERS) {
      puts $file [format "%-16s %.3f ns at the clock pin of %s" "partition $corner" \
        [clock_arrival [$inst getName]/clk_core $corner] [$inst getName]]
    }
  }
  return $missed
}

# sram clock figures
# the partitions have no read data of their own to capture
proc write_top_sram_clock_figures {file block} {
  set late 0
  foreach inst [$block getInsts] {
    if {![is_sram $inst]} continue
    foreach corner $::env(CORNERS) {
      set lead [sram_clock_lead $inst $corner]
      puts $file [format "%-16s %.3f ns ahead of its capture registers, %s" "sram $corner" $lead [$inst getName]]
      if {$lead < 0} {
        set late 1
      }
    }
  }
  return $late
}
