# drivers and their sizes, for the repair rounds' weak drivers (eco.tcl) and
# the driver sizing stage (drivers.tcl)

# the larger sizes of a cell's kind that the flow may use, smallest first
proc larger_sizes {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
    return {}
  }
  set sizes {}
  foreach larger {2 4 8 16} {
    if {$larger <= $size || [lsearch -exact $::env(DONT_USE) ${base}_$larger] >= 0} continue
    if {[[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      lappend sizes ${base}_$larger
    }
  }
  return $sizes
}

# the driving pin of a signal net that no port joins and no block drives,
# or the empty string
proc cell_driver {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    return ""
  }
  return $driver
}
