# CLK PRE-BALANCE
# The leaf balance (flow/clock_balance.tcl) lifts every leaf driver that starts below its
# window with a chain of its own. Where a whole spine driver's branch is early, one chain in
# front of the spine driver lifts all its leaves at once, so each branch is first delayed by
# as much as its latest sink allows, and the leaf balance then has less to do.
source [file join $::env(TSC_FLOW_DIR) clock_delay.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of_input {inst} {
  set input [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
  foreach iterm [[[$inst findITerm $input] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SINKS BY BRANCH
set branches [dict create]
set latest 0
foreach inst [leaf_drivers] {
  lassign [sink_range $inst] early late
  set latest [expr {max($latest, $late)}]
  set parent [driver_of_input $inst]
  while {$parent ne "" && ![string match clk_spine_driver_* [$parent getName]]} {
    set parent [driver_of_input $parent]
  }
  if {$parent ne ""} {
    dict lappend branches [$parent getName] [list $early $late]
  }
}

# The leaf balance's window, as flow/clock_balance.tcl sets it.
set window_top [expr {$latest + $::env(CLOCK_BALANCE_ABOVE)}]
set window_bottom [expr {$window_top - $::env(CLOCK_BALANCE_WIDTH)}]

# DELAYS
# A branch is delayed so that its latest sink stays 0.1 ns under the window's top and its
# median early sink comes 0.08 ns into the window, by the longest chain within both.
set delayed 0
set cells 0
global_route -start_incremental
dict for {name ranges} $branches {
  set earlies [lsort -real [lmap range $ranges {lindex $range 0}]]
  set lates [lmap range $ranges {lindex $range 1}]
  set room [expr {$window_top - 0.1 - [tcl::mathfunc::max {*}$lates]}]
  set need [expr {$window_bottom + 0.08 - [lindex $earlies [expr {[llength $earlies] / 2}]]}]
  set limit [expr {min($room, $need)}]
  set best ""
  set best_delay 0
  set best_power 1e9
  foreach chain $::balance_chains {
    lassign $chain chain_cells delay power
    if {[llength $chain_cells] == 0 || $delay > $limit} {
      continue
    }
    if {$delay > $best_delay + 0.02 || ($delay > $best_delay - 0.02 && $power < $best_power)} {
      set best $chain_cells
      set best_delay $delay
      set best_power $power
    }
  }
  if {$best eq ""} {
    continue
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setDoNotTouch 0
  foreach cell [lreverse $best] {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "$name/A"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clk_branch_delay -net_name clk_branch_delay_net]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
    incr cells
  }
  $inst setDoNotTouch 1
  incr delayed
  utl::info FLW 911 [format "Clock pre-balance: %s delayed by %.2f ns with %s (%d leaf drivers, latest %.3f ns)." \
    $name $best_delay [join $best +] [llength $ranges] [tcl::mathfunc::max {*}$lates]]
}
detailed_placement
global_route -end_incremental
utl::info FLW 912 "Clock pre-balance: $delayed spine drivers delayed with $cells cells, window $window_bottom to $window_top ns."
