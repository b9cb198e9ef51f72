# LAYOUT
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(SPARE_REPORT) w]
set failures {}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# SITES
# Every spare stands where the spare stage put it, with its master and orientation, and the
# layout has no spare that the stage did not make.
set expected [dict create]
set sites [open $::env(SPARE_SITES)]
while {[gets $sites line] >= 0} {
  lassign $line name master x y orient
  dict set expected $name [list $master $x $y $orient]
}
close $sites
set found 0
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr found
  if {![dict exists $expected $name]} {
    lappend failures "$name is not in the spare stage's list"
    continue
  }
  lassign [dict get $expected $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend failures "$name stands at [$inst getLocation] [$inst getOrient], not at $x $y $orient"
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name [[$inst getMaster] getName] (was $master)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
}
if {$found != [dict size $expected]} {
  lappend failures "$found spares in the layout, [dict size $expected] in the spare stage's list"
}
puts $report "spares resized since the spare stage: [llength $resized] $resized"

# GROUPS, CELLS AND AREA
set groups [dict create]
set counts [dict create]
set area 0.0
set spare_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name - group]} {
    continue
  }
  dict lappend groups $group [centre $inst]
  set master [$inst getMaster]
  dict incr counts [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[regexp {__sdf} [$master getName]]} {
    lappend spare_flops $inst
  }
}
set centres [dict create]
dict for {group points} $groups {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set centres $group [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
puts $report "groups: [dict size $centres]"
set total 0
foreach master [lsort [dict keys $counts]] {
  puts $report [format "  %-32s %5d" $master [dict get $counts $master]]
  incr total [dict get $counts $master]
}
puts $report [format "  %-32s %5d, %.0f um2" total $total $area]

# PIN ACCESS
# SPARE_ACCESS lists the spare pins that the router could not reach on this layout. A spare
# is usable when no revision has joined it (an input other than clock and scan off the tie
# net) and every one of its pins can be reached. Tie cells are not counted.
set blocked [dict create]
if {![info exists ::env(SPARE_ACCESS)] || ![file exists $::env(SPARE_ACCESS)]} {
  lappend failures "no list of spare pins without an access point"
} else {
  set access [open $::env(SPARE_ACCESS)]
  while {[gets $access pin] >= 0} {
    set name [lindex [split $pin /] 0]
    if {![string match spare_* $name] || [$block findInst $name] eq "NULL"} {
      lappend failures "$pin, without an access point, is no spare pin"
      continue
    }
    dict lappend blocked $name $pin
  }
  close $access
}
set usage [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_g* $name] || [string match *_tie $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set joined 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match *_low [$net getName]] &&
        [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      set joined 1
    }
  }
  dict update usage $master counts {
    if {![info exists counts]} {
      set counts {0 0 0 0}
    }
    lset counts 0 [expr {[lindex $counts 0] + 1}]
    if {$joined} {
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    } elseif {[dict exists $blocked $name]} {
      lset counts 2 [expr {[lindex $counts 2] + 1}]
    } else {
      lset counts 3 [expr {[lindex $counts 3] + 1}]
    }
  }
}
puts $report "spare pins without an access point: [llength [concat {*}[dict values $blocked]]]"
foreach pin [lsort [concat {*}[dict values $blocked]]] {
  puts $report "  $pin"
}
puts $report [format "  %-32s %6s %6s %9s %6s" "usable spares" total joined no_access usable]
set sums {0 0 0 0}
foreach master [lsort [dict keys $usage]] {
  set counts [dict get $usage $master]
  puts $report [format "  %-32s %6d %6d %9d %6d" $master {*}$counts]
  set sums [lmap sum $sums count $counts {expr {$sum + $count}}]
}
puts $report [format "  %-32s %6d %6d %9d %6d" total {*}$sums]

proc nearest_group {point centres} {
  set best 1e9
  foreach centre [dict values $centres] {
    set best [expr {min($best, [distance $point $centre])}]
  }
  return $best
}

# DISTANCES
# From the registers of each control unit, and from every other standard cell, to the
# centre of the nearest group.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set unit_worst [dict create lms 0 tap_fetch 0 cfg_engine 0]
set cell_worst 0
set cell_name ""
set clk_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name] || [[$inst getMaster] isBlock] || [regexp {__(fill|decap|tapvpwrvgnd)_} $master]} {
    continue
  }
  set point [centre $inst]
  set gap [nearest_group $point $centres]
  if {[regexp {__s?e?df} $master]} {
    if {[regexp {^u_(lms|tap_fetch|cfg_engine)\.} $name - unit]} {
      dict set unit_worst $unit [expr {max([dict get $unit_worst $unit], $gap)}]
    }
    if {[clock_port_of $inst] eq "clk"} {
      lappend clk_registers $point
    }
  }
  if {$gap > $cell_worst} {
    set cell_worst $gap
    set cell_name $name
  }
}
dict for {unit gap} $unit_worst {
  puts $report [format "farthest %s register from a group: %.1f um" $unit $gap]
  if {$gap > $::env(SPARE_CONTROL_REACH)} {
    lappend failures [format "a register of %s is %.1f um from a group, over %s um" $unit $gap $::env(SPARE_CONTROL_REACH)]
  }
}
puts $report [format "farthest other cell from a group: %.1f um (%s)" $cell_worst $cell_name]
if {$cell_worst > $::env(SPARE_CELL_REACH)} {
  lappend failures [format "cell %s is %.1f um from a group, over %s um" $cell_name $cell_worst $::env(SPARE_CELL_REACH)]
}

# SPARE FLOPS
set flop_worst 0
foreach flop $spare_flops {
  if {[clock_port_of $flop] ne "clk"} {
    lappend failures "[$flop getName] is not clocked from clk"
  }
  set point [centre $flop]
  set best 1e9
  foreach register $clk_registers {
    set best [expr {min($best, [distance $point $register])}]
  }
  set flop_worst [expr {max($flop_worst, $best)}]
}
puts $report [format "spare flops: %d, farthest from a clk register: %.1f um" [llength $spare_flops] $flop_worst]
if {$flop_worst > $::env(SPARE_FLOP_REACH)} {
  lappend failures [format "a spare flop is %.1f um from the nearest clk register, over %s um" $flop_worst $::env(SPARE_FLOP_REACH)]
}

foreach failure $failures {
  puts $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  puts $report "PASS every spare at its site, and every reach kept"
}
close $report
exit [expr {[llength $failures] > 0}]
