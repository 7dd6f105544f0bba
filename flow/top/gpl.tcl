source flow/load.tcl
load_design pdn.odb
set block [ord::get_db_block]

# routing layers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global placement
set_dont_use $::env(DONT_USE)
global_placement -timing_driven -density $place_density

# gap region
# Global placement ignores an inclusive region, so any member that it left
# outside the gap is moved to the gap's nearest edge before legalization.
set region [$block findRegion gap]
set box [lindex [$region getBoundaries] 0]
set moved 0
foreach inst [$region getRegionInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
    incr moved
  }
}
puts "gap region: $moved of [llength [$region getRegionInsts]] members moved into the gap"

# pixel stream stages
# The placer pulls a stage's valid, user and last registers towards the
# partition that they feed, up to 1 mm from the stage's data registers, and
# the clock tree then reaches them over a leaf wire of that length. They go
# to the middle of their stage's data registers before legalization.
set stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_pixel\d_(?:port|feed))\.out_data} [$inst getName] -> stage]} {
    dict lappend stages $stage [$inst getLocation]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_pixel\d_(?:port|feed))\.out_(?:valid|user|last)} [$inst getName] -> stage]} continue
  set points [dict get $stages $stage]
  set middle [expr {[llength $points] / 2}]
  set x [lindex [lsort -integer [lmap point $points {lindex $point 0}]] $middle]
  set y [lindex [lsort -integer [lmap point $points {lindex $point 1}]] $middle]
  $inst setLocation $x $y
  incr moved
}
puts "pixel stream stages: $moved control registers moved to their data registers"

# tie cells
# Each constant pin gets a tie cell of its own beside it. Synthesis leaves one
# tie cell for a whole unit, whose net then spans the strip, and repair
# leaves constant nets alone.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# scan chains by location
source $::env(LEVEL_DIR)/stitch.tcl

# port buffers
# Ports are buffered after stitching, so that the chains end on the scan
# output ports themselves.
buffer_ports

write_db $build/gpl.odb
