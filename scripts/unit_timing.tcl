# Worst setup slack at the slow corner and count of failing endpoints, by unit, on a placed
# (estimated wires) or routed (extracted wires) database.
read_db $::env(UNIT_DB)
define_corners slow
foreach lib $::env(UNIT_LIBS) {
  read_liberty -corner slow $lib
}
# Propagated clocks once the tree is built.
set ::clock_tree_built [expr {[info exists ::env(UNIT_TREE)] && $::env(UNIT_TREE)}]
read_sdc $::env(UNIT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
  read_spef $::env(UNIT_SPEF)
} else {
  estimate_parasitics -placement
}

# ENDPOINTS
set text [with_output_to_variable report {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3
}]
set worst [dict create]
set failing [dict create]
set count [dict create]
foreach line [split $report \n] {
  if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> endpoint required arrival slack]} {
    continue
  }
  set name [string trimleft $endpoint \\]
  if {[regexp {^(u_[a-z_0-9]+)\.} $name -> unit]} {
  } elseif {[string match *_out* $name] || [string match *ready* $name]} {
    set unit "(ports)"
  } else {
    set unit "(top)"
  }
  dict incr count $unit
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  if {$slack < 0} {
    dict incr failing $unit
  }
}
if {[dict size $count] == 0} {
  error "unit_timing: no endpoint read from the report"
}
set file [open $::env(UNIT_OUT) w]
puts $file [format "%-18s %9s %9s %9s" unit endpoints failing worst_ns]
foreach unit [lsort [dict keys $count]] {
  set fails [expr {[dict exists $failing $unit] ? [dict get $failing $unit] : 0}]
  puts $file [format "%-18s %9d %9d %9.3f" $unit [dict get $count $unit] $fails [dict get $worst $unit]]
}
close $file
