# Worst setup slack at the slow corner through each net that the metal-only BW_HOLD patch cuts
# or extends: the bandwidth rise and fall conditions of every channel, and the response bit
# that carries the CONTROL read value. A configuration that may take the patch later keeps
# POINTS_MARGIN on all of them.
foreach lib $::env(POINTS_LIBS) {
  read_liberty $lib
}
read_db $::env(POINTS_DB)
set ::clock_tree_built 1
read_sdc $::env(POINTS_SDC)
source $::env(POINTS_PLATFORM)/setRC.tcl
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(POINTS_RULES)
set spef [file rootname $::env(POINTS_REPORT)].spef
write_spef $spef
read_spef $spef
set points [lindex [read [open $::env(POINTS_TCL)]] 0]
set block [ord::get_db_block]

# POINTS
set nets {}
dict for {channel cut} [dict get $points cuts] {
  foreach point $cut {
    lappend nets [list "channel $channel [dict get $point label]" [dict get $point net]]
  }
}
# The DEF escapes the brackets of a flop's name.
set storage ""
foreach inst [$block getInsts] {
  if {[string map {\\ ""} [$inst getName]] eq {u_resp_fifo.storage[0][1]$_DFFE_PP_}} {
    set storage $inst
  }
}
if {$storage eq ""} {
  error "points: no response FIFO flop for bit 1"
}
lappend nets [list "CONTROL read value" [[[$storage findITerm D] getNet] getName]]

# SLACK
set report [open $::env(POINTS_REPORT) w]
puts $report [format "%-28s %-24s %9s  %s" point net slack_ns endpoint]
set worst 1e9
foreach entry $nets {
  lassign $entry label name
  set paths [find_timing_paths -through [get_nets $name] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "points: no timed path through $name ($label)"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set worst [expr {min($worst, $slack)}]
  puts $report [format "%-28s %-24s %9.3f  %s" $label $name $slack [get_full_name [get_property $path endpoint]]]
}
set verdict [expr {$worst >= $::env(POINTS_MARGIN) ? "PASS" : "FAIL"}]
puts $report [format "%s worst setup slack through the patch points: %.3f ns (at least %.2f)" $verdict $worst $::env(POINTS_MARGIN)]
close $report
