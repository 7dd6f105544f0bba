# slack at each corner
proc write_timing_figures {file} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {name side} {wns max tns max "hold wns" min "hold tns" min} {
      if {[string match *wns $name]} {
        set value [sta::worst_slack_scene $scene $side]
      } else {
        set value [sta::total_negative_slack_scene_cmd $scene $side]
      }
      puts $file [format "%-16s %.3f ns" "$name $corner" [expr {1e9 * $value}]]
    }
  }
}

# insertion delay and skew at the registers
# each register counts at the middle of its early and late arrival, as the
# port budgets do
proc write_clock_figures {file} {
  lassign [::clock_arrival::measure clk_core] name pins means
  foreach corner $::env(CORNERS) {
    set arrivals {}
    dict for {pin corners} $pins {
      lappend arrivals [expr {1e9 * [dict get $corners $corner]}]
    }
    set arrivals [lsort -real $arrivals]
    puts $file [format "%-16s %.3f ns" "latency $corner" [expr {1e9 * [dict get $means $corner]}]]
    puts $file [format "%-16s %.3f to %.3f ns" "range $corner" [lindex $arrivals 0] [lindex $arrivals end]]
    puts $file [format "%-16s %.3f ns" "skew $corner" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

proc write_area_figures {file block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts $file [format "%-16s %d" cells $cells]
  puts $file [format "%-16s %.0f um2" "cell area" $cell_area]
  puts $file [format "%-16s %.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# read data capture
# the registers that take each sram's read data, through repair buffers
proc capture_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $registers
}

proc clock_arrival {pin_name corner} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {1e9 * [dict get $arrivals clk_core $corner]}]
}

# how far an sram's clock runs ahead of the earliest of its capture registers
proc sram_clock_lead {sram corner} {
  sta::worst_slack_cmd max
  set earliest {}
  foreach register [capture_registers $sram] {
    lappend earliest [clock_arrival [$register getName]/CLK $corner]
  }
  return [expr {[tcl::mathfunc::min {*}$earliest] - [clock_arrival [$sram getName]/A_CLK $corner]}]
}

proc write_sram_clock_figures {file block} {
  set late 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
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

# extracted parasitics at one corner
# the copy's capacitance unit carries the corner's scale
proc write_corner_parasitics {spef copy scale} {
  set file [open $spef]
  set text [read $file]
  close $file
  set file [open $copy w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
}
