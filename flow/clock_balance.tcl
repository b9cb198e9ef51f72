set block [ord::get_db_block]

source [file join $::env(TSC_FLOW_DIR) clock_delay.tcl]
set balance_drivers [leaf_drivers]

# WINDOW
# The window ends CLOCK_BALANCE_ABOVE after the latest sink and is CLOCK_BALANCE_WIDTH wide,
# which leaves the rest of the 0.6 ns skew limit for the chains that come out slower once
# placed and for the difference between the global routes and the extracted wires.
set latest 0
foreach inst $balance_drivers {
  set latest [expr {max($latest, [lindex [sink_range $inst] 1])}]
}
set window_top [expr {$latest + $::env(CLOCK_BALANCE_ABOVE)}]
set window_bottom [expr {$window_top - $::env(CLOCK_BALANCE_WIDTH)}]
utl::info FLW 908 [format "Clock balance: %d leaf drivers, window %.3f to %.3f ns." \
  [llength $balance_drivers] $window_bottom $window_top]

# ROUNDS
# Each round puts the chain of least power that brings the driver's sinks into the window, 80 ps
# inside its ends where one fits, in front of every driver that starts before the window or
# within 30 ps of its bottom. The 80 ps cover chains that come out slower than their nominal
# delay once placed, which in the first run with this rule (30 ps) put sinks 73 ps over the top. The new cells are legalized and routed, and the tree is timed
# again before the next round.
set balance_count 0
for {set round 0} {$round < 3} {incr round} {
  global_route -start_incremental
  set changes {}
  foreach inst $balance_drivers {
    lassign [sink_range $inst] early late
    set need [expr {$window_bottom - $early}]
    set room [expr {$window_top - $late}]
    if {$need <= -0.03 || $room < 0.17} {
      continue
    }
    set best [cheapest_chain $need $room 0.08]
    if {$best eq ""} {
      # No chain lands in the window: the one that comes closest to its middle without
      # passing the top.
      set target [expr {($need + $room) / 2.0}]
      set best_miss 1e9
      foreach chain $::balance_chains {
        lassign $chain cells delay
        if {$delay > $room || [llength $cells] == 0} {
          continue
        }
        set miss [expr {abs($delay - $target) + 0.01 * [llength $cells]}]
        if {$miss < $best_miss} {
          set best $cells
          set best_miss $miss
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    set input [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? "CLK" : "A"}]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    $inst setDoNotTouch 0
    foreach cell [lreverse $best] {
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins "[$inst getName]/$input"] -location $location \
        -buffer_name clk_delay -net_name clk_delay_net]
      [$block findInst [get_full_name $buffer]] setDoNotTouch 1
      incr balance_count
    }
    $inst setDoNotTouch 1
    lappend changes [list $inst $early]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # The new cells must show in the arrivals, or the next round would add them again.
  foreach change $changes {
    lassign $change inst early
    if {[lindex [sink_range $inst] 0] <= $early + 0.05} {
      error "clock balance: [$inst getName] is no later after its delay cells"
    }
  }
  utl::info FLW 909 "Clock balance: round $round delayed [llength $changes] leaf drivers."
  if {[llength $changes] == 0} {
    break
  }
}

set early_all 1e9
set late_all 0
foreach inst $balance_drivers {
  lassign [sink_range $inst] early late
  set early_all [expr {min($early_all, $early)}]
  set late_all [expr {max($late_all, $late)}]
}
utl::info FLW 910 [format "Clock balance: %d delay cells, clk sinks from %.3f to %.3f ns at the slow corner." \
  $balance_count $early_all $late_all]
