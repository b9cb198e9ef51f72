# LIBRARIES, LAYOUT AND CONSTRAINTS
foreach lib $::env(M1_LIBS) {
  read_liberty $lib
}
read_db $::env(M1_DB)
set ::clock_tree_built 1
read_sdc $::env(M1_SDC)
source $::env(M1_PLATFORM)/setRC.tcl
# The extractor keeps its result in the database; timing sees it once it is read back.
define_process_corner -ext_model_index 0 $::env(M1_RC)
extract_parasitics -ext_model_file $::env(M1_RULES)
set spef [file rootname $::env(M1_REPORT)].spef
write_spef $spef
read_spef $spef
set report [open $::env(M1_REPORT) w]

# NEW PATHS
# Each path through a spare that the patch took, at the corner of this session: the worst
# setup and hold slack through its output.
set check [expr {$::env(M1_CHECK) eq "hold" ? "min" : "max"}]
puts $report [format "%-24s %-8s %9s  %s" spare check slack_ns endpoint]
set worst 1e9
set used {}
foreach line [split [read [open $::env(M1_PATCH_REPORT)]] \n] {
  if {[regexp {^(spare_\S+)} $line - name]} {
    lappend used $name
  }
}
foreach pin_object [get_pins -of_objects [get_cells $used] -filter "direction == output"] {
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

# LIMITS
# Slew and capacitance of every pin over its limit, at the corner of this session.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set over [llength [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators]]
puts $report "pins over their slew or capacitance limit: $over"
puts $report $violators
close $report
