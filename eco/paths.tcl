# LIBRARIES, LAYOUT AND CONSTRAINTS
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(ECO_PLATFORM)/setRC.tcl
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc paths {title ports} {
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_ports $ports] -group_path_count 1000 -endpoint_path_count 1 \
    -format end -digits 3
  set rows [sta::redirect_string_end]
  set slacks {}
  foreach line [split $rows \n] {
    if {[regexp {^(\S+) \(output\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line - name - - slack]} {
      lappend slacks $slack
    }
  }
  if {[llength $slacks] != [llength [get_ports $ports]]} {
    error "eco: [llength $slacks] endpoint rows for [llength [get_ports $ports]] ports"
  }
  set slacks [lsort -real $slacks]
  puts $::report "## $title"
  puts $::report [format "worst slack %.3f ns, %d of %d ports negative" [lindex $slacks 0] \
    [llength [lsearch -all -real -inline -not -glob $slacks {[0-9]*}]] [llength $slacks]]
  sta::redirect_string_begin
  report_checks -path_delay max -to [get_ports $ports] -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  puts $::report [sta::redirect_string_end]
}

# ROUTED WIRES
# Every net gets the slow corner's extracted wires, and the file is kept for the step below.
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(ECO_RULES)
set spef [file rootname $::env(ECO_REPORT)].spef
write_spef $spef
read_spef $spef


# The changed database is reported with its pins where the change put them; the base also
# gets the trial pins on the north edge.
if {$::env(ECO_STAGE) eq "after"} {
  paths "cor_out at the new budget, after the change" {cor_out_valid cor_out_data*}
  paths "pt_out_data at the new budget, north pins after the change" {pt_out_data*}
} else {
  paths "cor_out at the new budget, routed" {cor_out_valid cor_out_data*}
  paths "pt_out_data at the new budget, east pins as routed" {pt_out_data*}

  # TRIAL PINS ON THE NORTH EDGE
  # The moved port nets have no route to their new pins yet: they get wires estimated from
  # the placement, and every other net keeps its extracted wires, read back after the estimate.
  set moved {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend moved [[[$block findBTerm "pt_out_data\[$bit\]"] getNet] getName]
  }
  set kept {}
  foreach net [$block getNets] {
    if {[$net getName] ni $moved && [$net getSigType] ni {POWER GROUND}} {
      lappend kept [$net getName]
    }
  }
  write_spef -nets [get_nets $kept] [file rootname $::env(ECO_REPORT)]_kept.spef
  source $::env(ECO_DIR)/pins.tcl
  estimate_parasitics -placement
  read_spef [file rootname $::env(ECO_REPORT)]_kept.spef
  paths "pt_out_data at the new budget, trial pins on the north edge" {pt_out_data*}
}
close $report
