# Extracts a routed database with its GDS fill as grounded metal, so that the
# extractor sees the fill. Fill is joined to one special ground net, which
# counts floating fill as grounded and so errs high.
# env: DATABASE, FILL (from fill_boxes.py), RCX_RULES, SPEF, THREADS, WITH_FILL (1 or 0)
set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "database units are [$block getDbUnitsPerMicron] a micron, the fill list's are 1000"
}
if {$::env(WITH_FILL)} {
  set net [odb::dbNet_create $block FILL_GROUNDED]
  $net setSpecial
  $net setSigType GROUND
  set swire [odb::dbSWire_create $net ROUTED]
  set layers [dict create]
  set count 0
  set stream [open $::env(FILL)]
  while {[gets $stream line] >= 0} {
    lassign $line name x0 y0 x1 y1
    if {![dict exists $layers $name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "no layer $name in the technology"
      }
      dict set layers $name $layer
    }
    odb::dbSBox_create $swire [dict get $layers $name] $x0 $y0 $x1 $y1 STRIPE
    incr count
  }
  close $stream
  if {$count == 0} {
    error "$::env(FILL) holds no fill"
  }
  puts "fill boxes in the database: $count"
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
