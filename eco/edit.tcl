proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "eco: $name is not set"
  }
  return $::env($name)
}

# LIBRARIES, LAYOUT AND CONSTRAINTS
define_corners slow fast
foreach corner {slow fast} name {ECO_SLOW_LIBS ECO_FAST_LIBS} {
  foreach lib [env_value $name] {
    read_liberty -corner $corner $lib
  }
}
read_db [env_value ECO_DB_IN]
set ::clock_tree_built 1
read_sdc [env_value ECO_SDC]
source [env_value ECO_PLATFORM]/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [env_value ECO_REPORT] w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 931 $text
}

# BASE CELLS
# Every cell of the routed base is kept with its master and place, so that the changes can
# be counted and the unchanged cells held.
set base [dict create]
set base_touch [dict create]
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set base_touch [$inst getName] [$inst isDoNotTouch]
}
set base_net_touch [dict create]
foreach net [$block getNets] {
  dict set base_net_touch [$net getName] [$net isDoNotTouch]
}

proc physical_only {master} {
  regexp {__(fill|decap|tapvpwrvgnd)_} $master
}

# MOVES
# Base cells that stand away from their base place, unchanged and resized counted apart, noted
# after each step that can move a cell.
proc note_moves {step} {
  set unchanged {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::base $name]} {
      continue
    }
    lassign [dict get $::base $name] was location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    if {$was eq [[$inst getMaster] getName]} {
      lappend unchanged $name
    } else {
      lappend resized $name
    }
  }
  note "moves after $step: [llength $unchanged] unchanged and [llength $resized] resized base cells away from their places\
    [lrange [concat $unchanged $resized] 0 4]"
}

# CLOCK TREE
# The tree is frozen, so every cell that drives a clock net and every clock net is kept from
# the repairs.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
if {$clock_nets < 100} {
  error "eco: only $clock_nets clock nets found"
}
note "clock tree: $clock_nets clock nets and their drivers held"

# FILLERS
remove_fillers
global_route -start_incremental

# PINS
source [env_value ECO_DIR]/pins.tcl
set moved {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend moved [[$block findBTerm "pt_out_data\[$bit\]"] getNet]
}

# MOVED NETS
# Their old wires lead to the east edge and go. Only these nets and their drivers may change:
# every other net and cell is kept from the repairs.
foreach net $moved {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set editable [dict create]
foreach net $moved {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set editable [[$iterm getInst] getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $moved $net] < 0} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $editable [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
note "moved nets: [llength $moved], drivers that may be resized: [dict size $editable]"

# REPAIR OF THE MOVED NETS
# The moved nets are estimated from the placement until they are routed.
estimate_parasitics -placement
repair_design
proc port_slack {ports corner} {
  set worst 1e9
  foreach port [get_ports $ports] {
    foreach path [find_timing_paths -to $port -path_delay max -corner $corner] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set setup [port_slack pt_out_data* slow]
note [format "after repair_design: worst setup slack at pt_out_data %.3f ns (slow corner, placement estimate)" $setup]
if {$setup < 0} {
  repair_timing -setup -skip_last_gasp
}
note_moves "repair"

# The holds of the repair are taken off again; new cells are left free.
foreach inst [$block getInsts] {
  if {[dict exists $base_touch [$inst getName]]} {
    $inst setDoNotTouch [dict get $base_touch [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[dict exists $base_net_touch [$net getName]]} {
    $net setDoNotTouch [dict get $base_net_touch [$net getName]]
  }
}

# LEGALIZATION
# Unchanged cells are held, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base $name] && [lindex [dict get $base $name] 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
note_moves "detailed placement"

# CHANGED CELLS
# Every net on a new or resized cell loses its detailed wire, since the cell's pins have moved,
# and is routed again with the moved nets.
set standard 0
set touched [dict create]
set added 0
set resized 0
set moved_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [physical_only $master]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base $name] || [lindex [dict get $base $name] 0] ne $master} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {![dict exists $base $name]} {
    incr added
    if {[regexp {__(s?e?df|dl)[a-z]*_} $master]} {
      error "eco: new register $name ($master)"
    }
    continue
  }
  incr standard
  lassign [dict get $base $name] was location orient
  if {$was ne $master} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved_cells
  }
}

# A resized cell that also moved counts twice, as sign-off counts it.
set limit [expr {int(0.03 * $standard)}]
note "changed cells: $added added, $resized resized, $moved_cells moved of $standard base standard cells; limit $limit"
if {$added + $resized + $moved_cells > $limit} {
  error "eco: [expr {$added + $resized + $moved_cells}] changed cells, over the limit of $limit"
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
note "nets on new and resized cells: [dict size $touched], $rewired of them with wires taken off"
write_db [env_value ECO_EDIT_DB]

# GLOBAL ROUTE
global_route -end_incremental
estimate_parasitics -global_routing
note [format "after global route: worst setup slack at pt_out_data %.3f ns, cor_out %.3f ns (slow corner)" \
  [port_slack pt_out_data* slow] [port_slack cor_out* slow]]
write_db [env_value ECO_GRT_DB]
close $report
