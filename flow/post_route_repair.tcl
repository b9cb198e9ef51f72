proc env_list {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "repair: $name is not set"
  }
  return $::env($name)
}

define_corners slow typical fast
foreach corner {slow typical fast} name {REPAIR_SLOW_LIBS REPAIR_TYPICAL_LIBS REPAIR_FAST_LIBS} {
  foreach lib [env_list $name] {
    read_liberty -corner $corner $lib
  }
}
read_db [env_list REPAIR_DB_IN]
set ::clock_tree_built 1
read_sdc [env_list REPAIR_SDC]
source [env_list REPAIR_PLATFORM]/setRC.tcl
source [file join [env_list REPAIR_FLOW_DIR] clock_delay.tcl]
set clock_target [env_list REPAIR_CLOCK_SLEW]
set skew_window [env_list REPAIR_SKEW_WINDOW]
set late_guard [env_list REPAIR_LATE_GUARD]
set pull_band [env_list REPAIR_PULL_BAND]
set data_target [env_list REPAIR_DATA_SLEW]
set block [ord::get_db_block]

set report [open [env_list REPAIR_REPORT] w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 920 $text
}

# EXTRACTION
# Each check extracts the wires with the kit's calibre-derived rules of its corner (maximum
# at the slow corner, nominal at the typical one, minimum at the fast one), as the hand-off
# views do. On one build these read 0.779 ns where sign-off read 0.763 on a data pin at the
# slow corner, and 169 ps where sign-off read 174 on a clock pin at the typical corner, so
# the slew targets lie under the specification's limits (0.75 ns and 150 ps) by more than that.
proc extract {rules} {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file [env_list REPAIR_RULES_[string toupper $rules]] -for_timing
}

# PINS OVER A SLEW LIMIT
# Every row of the violators' report is read; a row that names a pin and is not in the
# expected form stops the stage.
proc slew_violators {corner} {
  set file [file rootname [env_list REPAIR_REPORT]]_slew.rpt
  report_check_types -max_slew -corner $corner -violators -digits 4 -no_line_splits > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line - name - slew]} {
      lappend rows [list $name $slew]
    } elseif {[regexp {VIOLATED} $line]} {
      error "repair: unread row of the slew report: $line"
    }
  }
  return $rows
}

# REGISTER CLOCK PINS OVER A SLEW
# The clock paths get a limit of their own for the query, which is taken off again after it.
# Only clock pins of registers, clock gates and SRAMs count, as at sign-off; the inner nets of
# the tree are judged against the design limit alone.
proc clock_pins_over {limit corner} {
  set_max_transition $limit -clock_path [all_clocks]
  set rows [slew_violators $corner]
  set_max_transition 0.75 -clock_path [all_clocks]
  set pins {}
  foreach row $rows {
    lassign $row name slew
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin is_clock] == 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?df|__dlclkp|__sdlclkp|sky130_sram_} $master]} {
      lappend pins $row
    }
  }
  return $pins
}

# The report must list the check, or the query proves nothing.
proc check_report_works {} {
  if {[llength [clock_pins_over 0.001 typical]] == 0} {
    error "repair: the slew report lists no clock pin even at a limit of 1 ps"
  }
}

proc worst {} {
  set figures {}
  foreach corner {slow typical fast} rules {max nom min} {
    extract $rules
    lappend figures [format "%s setup %.3f hold %.3f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return $figures
}

proc worst_setup_hold {} {
  extract max
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner slow]
  extract min
  list [expr {min($setup, [worst_slack -max -corner fast])}] [expr {min($hold, [worst_slack -min -corner fast])}]
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  }
  error "repair: no driver for $pin_name"
}

# Next larger cell of the same kind: clkbuf 1, 2, 4, 8, 16; a clock gate 1, 2, 4; a delay
# cell becomes the clock buffer of the same delay rank, which drives harder.
proc larger_cell {master} {
  set steps {
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4
    sky130_fd_sc_hd__dlclkp_1 sky130_fd_sc_hd__dlclkp_2
    sky130_fd_sc_hd__dlclkp_2 sky130_fd_sc_hd__dlclkp_4
    sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  }
  if {[dict exists $steps $master]} {
    return [dict get $steps $master]
  }
  return ""
}

# LEGALIZATION OF CHANGED CELLS
# New and resized cells are placed legally with every other cell held in place.
proc place_changed_cells {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [[$inst getMaster] getName] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

extract nom
check_report_works
note "before: [join [worst] {; }]"

# FILLERS
# Taken out, so that resized and new cells find room; laid again at the end.
remove_fillers

# OUTPUT PORT DRIVERS
# Every output port is driven by a cell of at least drive strength 2. The hand-off model keeps
# few load points in its tables, and past a drive-1 inverter at the port's load it read
# 10.9 ps above flat timing (cor_out_data[51] at ss); the same port behind an inv_2 read 6.6 ps.
set port_driver_steps {
  sky130_fd_sc_hd__inv_1 sky130_fd_sc_hd__inv_2
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2
}
set before [cell_masters]
global_route -start_incremental
set port_drivers 0
foreach port [get_ports -filter "direction == output" *] {
  set driver ""
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set driver [$block findInst [get_full_name [get_property $pin instance]]]
  }
  if {$driver eq ""} {
    continue
  }
  set from [[$driver getMaster] getName]
  if {![dict exists $port_driver_steps $from]} {
    continue
  }
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  replace_cell $driver [dict get $port_driver_steps $from]
  $driver setDoNotTouch $touch
  incr port_drivers
  note "  [get_full_name $port]: [$driver getName] $from -> [dict get $port_driver_steps $from]"
}
note "output ports: $port_drivers drivers of drive strength 1 resized"
place_changed_cells $before
global_route -end_incremental
detailed_route -verbose 0

# CLOCK PINS
# The driver of each clock pin over the target at the typical corner gets the next larger
# cell of its kind. Up to three rounds: each resizes the drivers of the pins still over the target, places the
# resized cells legally with every other cell held, and routes the touched nets.
for {set round 0} {$round < 3} {incr round} {
  extract nom
  set over [clock_pins_over $clock_target typical]
  note "clock round $round: [llength $over] clock pins over $clock_target ns at the typical corner"
  if {[llength $over] == 0} {
    break
  }
  set drivers [dict create]
  foreach entry $over {
    lassign $entry name slew
    note "  $name $slew"
    set driver [driver_of $name]
    dict set drivers [$driver getName] $driver
  }
  set before [cell_masters]
  global_route -start_incremental
  set resized {}
  dict for {name driver} $drivers {
    set from [[$driver getMaster] getName]
    set to [larger_cell $from]
    if {$to eq ""} {
      note "  $name ($from) has no larger cell of its kind"
      continue
    }
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell $driver $to
    $driver setDoNotTouch $touch
    lappend resized $driver
    note "  $name $from -> $to"
  }
  if {[llength $resized] == 0} {
    global_route -end_incremental
    break
  }
  # Only the resized cells may move.
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}

# CLK SKEW
# The tree was balanced at global route on estimated wires. Here the late arrivals at the slow
# corner are read on the extracted wires, and each leaf driver whose sinks start before the
# window under the latest sink gets the chain of delay cells that brings them closest to the
# middle of the room it has: from the window's bottom up to the latest sink less a guard, less
# its own spread. Without the guard, delayed gates came to stand at the latest sink and pushed
# the insertion delay at sign-off 57 ps past the repair's own reading (record Spare cells).
# Up to two rounds; a driver without room is listed and left.
proc clk_skew {} {
  set latest 0
  set earliest 1e9
  foreach inst [leaf_drivers] {
    lassign [sink_range $inst] early late
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $early)}]
  }
  list $earliest $latest
}

# A driver that needs less delay than the smallest chain can give is moved up by a slower
# variant of the balance's delay cell in front of it, where that cell drives it alone: the
# cells of the balance differ by 0.03 to 0.05 ns, where a chain starts at 0.17 ns.
proc slower_delay_cell {inst need room} {
  set input [$inst findITerm [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set now [[$driver getMaster] getName]
  set delays [dict create]
  foreach {cell delay power} $::balance_cells {
    dict set delays $cell $delay
  }
  if {![dict exists $delays $now]} {
    return ""
  }
  set middle [expr {($need + $room) / 2.0}]
  set best ""
  set best_offset 1e9
  dict for {cell delay} $delays {
    set step [expr {$delay - [dict get $delays $now]}]
    if {$step < $need || $step > $room} {
      continue
    }
    if {abs($step - $middle) < $best_offset} {
      set best [list $driver $cell $step]
      set best_offset [expr {abs($step - $middle)}]
    }
  }
  return $best
}

# The balance at global route put its delay cells on estimated wires, and on the extracted
# ones some gates came out late: a driver within the pull band of the latest sink, behind a
# balance cell that drives it alone, gets the faster variant that takes it below the band
# with the least change. The rounds below then raise the early drivers under the new latest.
proc faster_delay_cell {inst excess} {
  set input [$inst findITerm [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set net [$input getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return ""
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set delays [dict create]
  foreach {cell delay power} $::balance_cells {
    dict set delays $cell $delay
  }
  set now [[$driver getMaster] getName]
  if {![dict exists $delays $now]} {
    return ""
  }
  set best ""
  set best_cut 1e9
  dict for {cell delay} $delays {
    set cut [expr {[dict get $delays $now] - $delay}]
    if {$cut >= $excess && $cut < $best_cut} {
      set best [list $driver $cell $cut]
      set best_cut $cut
    }
  }
  return $best
}

for {set round 0} {$round < 2} {incr round} {
  extract max
  lassign [clk_skew] earliest latest
  set pulls {}
  set floor 0
  foreach inst [leaf_drivers] {
    lassign [sink_range $inst] early late
    if {$late < $latest - $pull_band} {
      set floor [expr {max($floor, $late)}]
      continue
    }
    set swap [faster_delay_cell $inst [expr {$late - ($latest - $pull_band)}]]
    if {$swap eq ""} {
      set floor [expr {max($floor, $late)}]
      continue
    }
    lappend pulls [list $inst {*}$swap $late]
  }
  note [format "pull round %d: latest clk sink %.3f ns at the slow corner, %d drivers in the top %.2f ns with a faster balance cell" \
    $round $latest [llength $pulls] $pull_band]
  if {[llength $pulls] == 0 || $floor >= $latest - 0.005} {
    break
  }
  set before [cell_masters]
  global_route -start_incremental
  foreach pull $pulls {
    lassign $pull inst driver cell cut late
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell $driver $cell
    $driver setDoNotTouch $touch
    note [format "  %s: latest sink %.3f ns, %s before it becomes %s (-%.2f ns)" [$inst getName] $late [$driver getName] $cell $cut]
  }
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}

# Where nothing reaches the window, the longest chain within the room still narrows the spread.
proc longest_chain_within {room} {
  set best ""
  set best_delay 0.05
  foreach chain $::balance_chains {
    lassign $chain cells delay power
    if {[llength $cells] > 0 && $delay <= $room - 0.01 && $delay > $best_delay} {
      set best $cells
      set best_delay $delay
    }
  }
  return $best
}

for {set round 0} {$round < 2} {incr round} {
  extract max
  lassign [clk_skew] earliest latest
  set bottom [expr {$latest - $skew_window}]
  set swaps {}
  note [format "skew round %d: clk sinks from %.3f to %.3f ns at the slow corner, window from %.3f" \
    $round $earliest $latest $bottom]
  set edits {}
  foreach inst [leaf_drivers] {
    lassign [sink_range $inst] early late
    if {$early >= $bottom} {
      continue
    }
    set need [expr {$bottom - $early}]
    set room [expr {$latest - $late_guard - $late}]
    set best [cheapest_chain $need $room 0.02]
    if {$best eq ""} {
      set swap [slower_delay_cell $inst $need $room]
      if {$swap ne ""} {
        lassign $swap driver cell step
        lappend swaps [list $driver $cell]
        note [format "  %s: sinks %.3f to %.3f ns, %s before it becomes %s (+%.2f ns)" \
          [$inst getName] $early $late [$driver getName] $cell $step]
        continue
      }
      set best [longest_chain_within $room]
      if {$best eq ""} {
        note [format "  %s: sinks %.3f to %.3f ns, no chain between %.3f and %.3f ns" \
          [$inst getName] $early $late $need $room]
        continue
      }
      note [format "  %s: sinks %.3f to %.3f ns, no chain reaches %.3f ns within %.3f ns; the longest that fits" \
        [$inst getName] $early $late $need $room]
    }
    lappend edits [list $inst $best $early $late]
  }
  if {[llength $edits] == 0 && [llength $swaps] == 0} {
    break
  }
  set before [cell_masters]
  global_route -start_incremental
  foreach swap $swaps {
    lassign $swap driver cell
    set touch [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    replace_cell $driver $cell
    $driver setDoNotTouch $touch
  }
  foreach edit $edits {
    lassign $edit inst cells early late
    set input [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] \
      [expr {$y / double([$block getDbUnitsPerMicron])}]]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach cell [lreverse $cells] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$input"] \
        -location $location -buffer_name clk_repair_delay -net_name clk_repair_delay_net]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    }
    $inst setDoNotTouch $touch
    note [format "  %s: sinks %.3f to %.3f ns, %s" [$inst getName] $early $late [join $cells " + "]]
  }
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}

# DATA NETS
# The design limit is held to the target for this session only, on the clock paths too,
# which sign-off holds to the same 0.75 ns. The data nets over it are repaired with buffers
# and larger drivers on their extracted wires; the repair leaves clock nets alone, so a pin of
# the tree over the target stays in the report below.
set_max_transition $data_target [current_design]
set_max_transition $data_target -clock_path [all_clocks]
for {set round 0} {$round < 2} {incr round} {
  extract max
  set over [slew_violators slow]
  note "data round $round: [llength $over] pins over $data_target ns at the slow corner"
  foreach entry $over {
    note "  [join $entry { }]"
  }
  if {[llength $over] == 0} {
    break
  }
  set before [cell_masters]
  global_route -start_incremental
  repair_design
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}
set_max_transition 0.75 [current_design]

# SETUP AND HOLD
# Repaired only if the changes above broke them.
lassign [worst_setup_hold] setup hold
note [format "after the changes: worst setup %.3f, hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  set before [cell_masters]
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin 0
  place_changed_cells $before
  global_route -end_incremental
  detailed_route -verbose 0
}

# MARGINS OF A CONFIGURATION
if {[info exists ::env(REPAIR_MARGIN_TCL)]} {
  source $::env(REPAIR_MARGIN_TCL)
}

# FILLERS AND SUPPLIES
filler_placement [env_list REPAIR_FILL_CELLS]
global_connect
check_placement

# RESULT
extract nom
set left [clock_pins_over $clock_target typical]
note "after: [llength $left] clock pins over $clock_target ns at the typical corner"
foreach entry $left {
  note "  [join $entry { }]"
}
extract max
set_max_transition $data_target [current_design]
set_max_transition $data_target -clock_path [all_clocks]
set left [slew_violators slow]
set_max_transition 0.75 [current_design]
note "after: [llength $left] pins over $data_target ns at the slow corner"
foreach entry $left {
  note "  [join $entry { }]"
}
extract max
lassign [clk_skew] earliest latest
note [format "after: clk sinks from %.3f to %.3f ns at the slow corner, %.3f ns apart" \
  $earliest $latest [expr {$latest - $earliest}]]
note "after: [join [worst] {; }]"
close $report

write_db [env_list REPAIR_DB_OUT]
