yosys -import
package require json

set level $::env(LEVEL)
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set libs [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS)]
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE) {
  lappend dont_use_args -dont_use $cell
}

# cells and memories as black boxes
foreach lib $libs {
  read_liberty -lib $lib
}

# rtl, the partition as a black box with its own ports
read_slang --top $level --keep-hierarchy --ignore-assertions \
  --blackboxed-module sdl_detector {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# generic synthesis, hierarchy kept for the unit report
synth -top $level -booth -noabc
opt_clean -purge

# stable register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops and logic
dfflibmap -liberty $::env(CELL_LIB_SLOW) {*}$dont_use_args
opt
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
set period_ps [expr {round($::env(PERIOD_NS) * 1000)}]
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $::env(CELL_LIB_SLOW) \
  {*}$dont_use_args -constr $constraints -D $period_ps

# constants and pass-through ports
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# synchronizer first stages, kept out of scan
# A scan path out of a first stage would be a second load on it, which the
# crossing rules forbid, so the reset synchronizers' first stages stay out too.
setattr -set sync_first_stage 1 sdl_sync*/c:stage1* sdl_reset_sync*/c:stage1*

# unit report
tee -q -o $build/synth_units.json stat -json -liberty $::env(CELL_LIB_SLOW)
set file [open $build/synth_units.json]
set stats [json::json2dict [read $file]]
close $file
set modules [dict create]
dict for {name module} [dict get $stats modules] {
  dict set modules [string trimleft $name \\] $module
}
set units [dict create]
dict for {name module} $modules {
  set unit [lindex [split $name {$}] 0]
  set cells 0
  set area [dict get $module area]
  dict for {type count} [dict get $module num_cells_by_type] {
    if {[string match sg13g2_* $type]} {
      incr cells $count
    } elseif {[dict exists $modules $type]} {
      set area [expr {$area - $count * [dict get $modules $type area]}]
    }
  }
  dict update units $unit entry {
    dict incr entry instances
    dict incr entry cells $cells
    dict set entry area [expr {([dict exists $entry area] ? [dict get $entry area] : 0.0) + $area}]
  }
}
set file [open $reports/synth_units.txt w]
puts $file [format "%-28s %9s %8s %12s" unit instances cells "area um2"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $file [format "%-28s %9d %8d %12.0f" $unit [dict get $entry instances] [dict get $entry cells] [dict get $entry area]]
  incr total_cells [dict get $entry cells]
  set total_area [expr {$total_area + [dict get $entry area]}]
}
puts $file [format "%-28s %9s %8d %12.0f" total "" $total_cells $total_area]
close $file

# one flat netlist
# The partition's views carry no parameters, so its instances drop those of
# the RTL, which no netlist reader would take on a cell.
flatten
set names {}
foreach {line name} [regexp -all -inline {parameter \\(\S+)} [tee -q -s result.string dump t:sdl_detector]] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:sdl_detector
}
opt_clean -purge
tee -o $reports/synth_stat.txt stat {*}$lib_args
tee -o $reports/synth_check.txt check -assert -mapped

set file [open $build/synchronizers.txt w]
foreach name [tee -q -s result.string select -list $level/a:sync_first_stage] {
  puts $file [string range $name [string length $level/] end]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
