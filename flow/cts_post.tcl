# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin gets a leaf buffer of its own on the spine, like a group of registers,
# so that the SRAMs are clocked at the latency of the registers around them. Buffers of
# pins that face a channel or the core edge stand at the nearest point of the middle band.
source $::env(TSC_FLOW_DIR)/clock_srams.tcl

# TREE KEPT THROUGH REPAIR
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clk_* [$inst getName]] || [regexp {dlclkp} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# CONSTRAINTS AGAINST THE TREE
# Port budgets count from the mean clock arrival once the tree stands, so the constraints
# are read again now.
set ::clock_tree_built 1
source $::env(TSC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Slew and capacitance are repaired again against the tree before timing, since the
# flow's own pass ran at placement. The case analysis on scan_en is lifted for this pass
# alone, because repair leaves a constant net as it is, and scan_en, which now also feeds
# the copied clock gates, needs its buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
# The tool's make include may add options of its own repair (TSC_REPAIR_TIMING_ARGS).
set repair_args [expr {[info exists ::env(TSC_REPAIR_TIMING_ARGS)] ? $::env(TSC_REPAIR_TIMING_ARGS) : {}}]
repair_timing_helper {*}$repair_args

# SLOW SPINE DRIVERS
# A spine driver is sized by the count of its loads, but a group can stretch across the middle
# band to a feed buffer at its edge. A driver whose net reads more than CLOCK_DRIVER_SLEW at the
# slow corner gets the next larger clock buffer. On tsc_100 a clkbuf_8 with a feed 500 um off
# read 0.60 ns of slew and 0.74 ns of delay, and its SRAM pin set the latest sink of the tree.
set driver_steps {
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
foreach inst [$block getInsts] {
  if {![string match clk_spine_driver_* [$inst getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/X]
  set slew [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  set from [[$inst getMaster] getName]
  if {$slew <= $::env(CLOCK_DRIVER_SLEW) || ![dict exists $driver_steps $from]} {
    continue
  }
  $inst setDoNotTouch 0
  replace_cell $inst [dict get $driver_steps $from]
  $inst setDoNotTouch 1
  utl::info FLW 915 [format "Clock: %s reads %.3f ns of slew, %s -> %s." [$inst getName] $slew $from \
    [dict get $driver_steps $from]]
}
estimate_parasitics -placement
source $::env(TSC_FLOW_DIR)/padding.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK REPORTS
report_clock_latency -digits 3 > $::env(REPORTS_DIR)/4_clock_latency.rpt
report_clock_skew -digits 3 >> $::env(REPORTS_DIR)/4_clock_latency.rpt
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3 >> $::env(REPORTS_DIR)/4_clock_latency.rpt
  report_clock_skew -scenes $scene -digits 3 >> $::env(REPORTS_DIR)/4_clock_latency.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
