set out $::env(SYNTH_OUT)

# LIBRARIES
# The slow corner comes first, since the first library sets the units, and the SRAMs last.
read_liberty $::env(SYNTH_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use {*__probe* *__lpflow_*}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_LEFS)
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI}
set_thread_count $::env(SYNTH_THREADS)

# DESIGN
if {[info exists reset_gates]} {
  set_reset_gates {*}$reset_gates
}
read_rtl -top tsc -parameter TAPS=$::env(SYNTH_TAPS) $::env(SYNTH_RTL)

# Units stay as groups of cells so that they can be counted and found by name, while logic is
# still optimized across them. The synchronizers keep their borders.
set_keep_hierarchy -all -across
set_keep_hierarchy tsc_sync tsc_reset_sync

# The rtl check pairs registers by name, so none is dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# A speed grade's script may set synthesize_options before it reads this one.
if {![info exists synthesize_options]} {
  set synthesize_options {}
}
synthesize -stages $out/stages {*}$synthesize_options

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_unit.txt
report_design_area > $out/area.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt

# NETLIST
write_netlist -flat -paths $out/tsc.v

# SYNCHRONIZERS
# The instance paths of the synchronizer modules, whose flops the scan insertion leaves alone.
write_netlist $out/tsc_hier.v
set text [read [set file [open $out/tsc_hier.v]]]
close $file
set children {}
foreach line [split $text \n] {
  if {[regexp {^module\s+([^\s(]+)} $line -> module]} {
    dict set children $module {}
  } elseif {[regexp {^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master instance]} {
    dict lappend children $module [list $master [string trimleft $instance \\]]
  }
}
proc synchronizer_paths {module prefix children} {
  set found {}
  foreach child [dict get $children $module] {
    lassign $child master instance
    if {![dict exists $children $master]} {
      continue
    }
    set path [expr {$prefix eq "" ? $instance : "$prefix.$instance"}]
    if {[string match tsc_sync* $master] || [string match tsc_reset_sync* $master]} {
      lappend found $path
    } else {
      lappend found {*}[synchronizer_paths $master $path $children]
    }
  }
  return $found
}
set file [open $out/synchronizers.txt w]
puts $file [join [synchronizer_paths tsc "" $children] \n]
close $file
