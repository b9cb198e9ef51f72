proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: $name is not set"
  }
  return $::env($name)
}

# LAYOUT AND CONSTRAINTS
foreach lib [env_value ECO_SLOW_LIBS] {
  read_liberty $lib
}
read_db [env_value ECO_DB_IN]
set ::clock_tree_built 1
read_sdc [env_value ECO_SDC]
source [env_value ECO_PLATFORM]/setRC.tcl
set block [ord::get_db_block]
set report [open [env_value ECO_REPORT] w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 932 $text
}

# MOVES
# Every cell's place after the edit stage, against which each later step is traced.
set edited [dict create]
foreach inst [$block getInsts] {
  dict set edited [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
proc note_moves {step} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::edited $name] && [dict get $::edited $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  note "moves after $step: [llength $moved] cells of the edit stage away from their places [lrange $moved 0 4]"
}

# DETAILED ROUTE
# Nets with wires keep them; the moved and new nets are routed along their global routes.
detailed_route -verbose 0
note_moves "detailed route"
write_db [env_value ECO_DRT_DB]

# ANTENNAS
# The longer new wires can break the ratios; each round repairs with diodes and routes again.
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas]
  note "antenna round $round: $violations nets over the ratios"
  if {$violations == 0} {
    break
  }
  set before [$block getInsts]
  global_route -start_incremental
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
  foreach inst $before {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $before {
    $inst setPlacementStatus PLACED
  }
  note_moves "antenna round $round placement"
  global_route -end_incremental
  detailed_route -verbose 0
}
write_db [env_value ECO_ANTENNA_DB]

# FILLERS AND SUPPLIES
filler_placement [env_value ECO_FILL_CELLS]
global_connect
check_placement
note_moves "fill"
write_db [env_value ECO_DB_OUT]
write_sdc [env_value ECO_SDC_OUT]
close $report
