# LIBRARIES, LAYOUT AND CONSTRAINTS
foreach lib $::env(M1_LIBS) {
  read_liberty $lib
}
read_db $::env(M1_DB)
set ::clock_tree_built 1
read_sdc $::env(M1_SDC)
source $::env(M1_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 $::env(M1_RC)
extract_parasitics -ext_model_file $::env(M1_RULES)
set report [open $::env(M1_REPORT) w]

# NEW PATHS
# Each path through a spare that the patch took, at the corner of this session: the worst
# setup and hold slack through its output.
set check [expr {$::env(M1_CHECK) eq "hold" ? "min" : "max"}]
puts $report [format "%-24s %-8s %9s  %s" spare check slack_ns endpoint]
set worst 1e9
foreach pin_object [get_pins -of_objects [get_cells spare_*] -filter "direction == output"] {
  set pin [get_full_name $pin_object]
  set net [get_nets -quiet -of_objects $pin_object]
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set paths [find_timing_paths -through [get_pins $pin] -path_delay $check -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $report [format "%-24s %-8s %9s  %s" [file dirname $pin] $::env(M1_CHECK) none "no timed path"]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts $report [format "%-24s %-8s %9.3f  %s" [file dirname $pin] $::env(M1_CHECK) $slack \
    [get_full_name [get_property $path endpoint]]]
}
puts $report [format "worst %s slack through the patch: %.3f ns" $::env(M1_CHECK) $worst]
close $report
