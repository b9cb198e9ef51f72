set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CELLS
# Leaves, spine buffers and drivers are sized by their number of loads, so that a small
# group is not clocked early by a strong buffer.
set trunk_cell [$db findMaster $::env(CLOCK_TRUNK_CELL)]

proc sized_cell {count sizes} {
  foreach {least cell} $sizes {
    if {$count >= $least} {
      return [[ord::get_db] findMaster $cell]
    }
  }
  error "clock: no cell for $count loads in $sizes"
}

set leaf_limit $::env(CLOCK_LEAF_SINKS)
set gate_limit $::env(CLOCK_GATE_SINKS)
set span $::env(CLOCK_LEAF_SPAN)

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  list [um $x] [um $y]
}

proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  return $net
}

# Recursive bisection along the longer side, so that each group of at most size points
# spans at most span microns and the groups are about equal.
proc clusters {points size span} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] == 1 || ([llength $points] <= $size && $width + $height <= $span)} {
    return [list $points]
  }
  set points [lsort -real -index [expr {$width > $height ? 1 : 2}] $points]
  set groups [expr {max(2, int(ceil([llength $points] / double($size))))}]
  set cut [expr {int(ceil($groups / 2.0)) * [llength $points] / $groups}]
  concat [clusters [lrange $points 0 $cut-1] $size $span] [clusters [lrange $points $cut end] $size $span]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# MIDDLE BAND
set south_top 0
set north_bottom 1e9
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $dbu}]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_1kbyte_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] > $die_middle} {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
}

set band_low [expr {$south_top + $::env(MACRO_HALO) + 3}]
set band_high [expr {$north_bottom - $::env(MACRO_HALO) - 6}]
set feed_cell [$db findMaster $::env(CLOCK_FEED_CELL)]
set feeds {}

# SINKS OF CLK
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set registers {}
set gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {dlclkp} $master]} {
    lappend gates $inst
  } elseif {[regexp {__s?e?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend registers [list $iterm {*}[iterm_xy $iterm]]
  } else {
    error "clock: clk reaches [$inst getName]/[[$iterm getMTerm] getName], which is neither a register nor a clock gate"
  }
}

# CLOCK GATES
# A gate drives its registers directly, since a tree below it would clock the gate early
# by that tree's delay. Gates with more registers are copied, one copy for each compact
# group, with the same enable and test enable.
set gate_loads {}
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {$iterm ne $output} {
      lappend loads [list $iterm {*}[iterm_xy $iterm]]
    }
  }
  set groups [clusters $loads $gate_limit $span]
  if {[$gate getPlacementStatus] in {FIRM LOCKED}} {
    set groups [list $loads]
  }
  set copy 0
  foreach group $groups {
    if {$copy == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copy"]
      foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    # A fixed gate, such as a spare's, stays where it stands and is not copied.
    lassign [centre $group] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
    } else {
      lassign [iterm_xy [$inst findITerm CLK]] x y
    }
    [$inst findITerm CLK] disconnect

    # A copy beyond the middle band, at a table's port-1 clock pin in the opening of the
    # core-edge strip, is fed by a buffer of its own at the nearest point of the band.
    set band_y [expr {min(max($y, $band_low), $band_high)}]
    set port1 [llength [lsearch -all -inline -regexp [lmap load $group {[[lindex $load 0] getMTerm] getName}] {^clk1$}]]
    if {$port1 && $band_y != $y} {
      set feed_name clk_feed_[llength $feeds]
      set feed [odb::dbInst_create $block $feed_cell $feed_name]
      $feed setLocation [dbu $x] [dbu $band_y]
      $feed setPlacementStatus PLACED
      set feed_net [odb::dbNet_create $block ${feed_name}_clk]
      $feed_net setSigType CLOCK
      [$feed findITerm X] connect $feed_net
      [$inst findITerm CLK] connect $feed_net
      lappend feeds [list [$feed findITerm A] $x $band_y]
    } else {
      lappend gate_loads [list [$inst findITerm CLK] $x $y]
    }
    incr copy
  }
}

# LEAVES
# Ungated registers in compact groups, each on a leaf buffer at its centre.
set spine_loads $gate_loads
set leaf 0
foreach group [clusters $registers $leaf_limit $span] {
  lassign [centre $group] x y
  set name clk_leaf_$leaf
  set inst [odb::dbInst_create $block [sized_cell [llength $group] $::env(CLOCK_LEAF_SIZES)] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend spine_loads [list [$inst findITerm A] $x $y]
  incr leaf
}

# TRUNK
# From the pin in the T5-T6 channel north to the middle band. Trunk buffers at the mouth of
# the channel feed the spine drivers west and east of the pin: on each side one for the
# drivers within CLOCK_TRUNK_REACH um of the pin and one for those beyond, since a single
# clkbuf_16 on the whole east run (0.46 pF, 2.1 mm of double-width wire) gave its drivers a
# slew at the slow corner at the design limit of 0.75 ns. A buffer is made when its first
# driver needs it.
set pin_x [um [[[lindex [$clock_port getBPins] 0] getBBox] xMin]]
set trunk_nets {}

# ROOT
# Where a configuration names CLOCK_ROOT_CELL, a root buffer beside the pin drives the channel
# up to the trunk buffers, so that the port's driver sees only a short net: with the trunk
# buffers on the port net, their inputs read 0.70 ns of slew at ss.
set trunk_feed $clock_net
if {[info exists ::env(CLOCK_ROOT_CELL)] && $::env(CLOCK_ROOT_CELL) ne ""} {
  set pin_y [um [[[lindex [$clock_port getBPins] 0] getBBox] yMax]]
  set core_y [um [[$block getCoreArea] yMin]]
  set trunk_feed [add_buffer [$db findMaster $::env(CLOCK_ROOT_CELL)] clk_root $pin_x \
    [expr {max($pin_y, $core_y) + 5}] $clock_net]
}

# SPINE
# The leaves and gates form compact groups of like load, each on a spine buffer at its
# centre. The spine buffers are grouped again in compact groups, each on a driver at its
# centre, so that no driver net runs both north and south of the history SRAM.
# Loads beyond CLOCK_TRUNK_REACH of the pin, west or east, hang on the latest branches, so
# their spine buffers and drivers take fewer loads where a configuration sets the far limits.
proc far_limit {name} {
  expr {[info exists ::env(CLOCK_FAR_$name)] ? $::env(CLOCK_FAR_$name) : $::env(CLOCK_$name)}
}
proc far_split {points pin_x} {
  set near {}
  set far {}
  foreach point $points {
    if {abs([lindex $point 1] - $pin_x) > $::env(CLOCK_TRUNK_REACH)} {
      lappend far $point
    } else {
      lappend near $point
    }
  }
  list $near $far
}
set spine_nets {}
set taps {}
lassign [far_split $spine_loads $pin_x] near_loads far_loads
set spine_groups [clusters $near_loads $::env(CLOCK_SPINE_LOADS) $::env(CLOCK_SPINE_SPAN)]
if {[llength $far_loads]} {
  lappend spine_groups {*}[clusters $far_loads [far_limit SPINE_LOADS] $::env(CLOCK_SPINE_SPAN)]
}
foreach group $spine_groups {
  lassign [centre $group] x y
  set name clk_spine_[llength $spine_nets]
  set inst [odb::dbInst_create $block [sized_cell [llength $group] $::env(CLOCK_SPINE_SIZES)] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $group {
    [lindex $load 0] connect $net
  }
  lappend spine_nets $net
  lappend taps [list [$inst findITerm A] $x $y]
}

# A feed buffer and its gate copy add about 0.4 ns to what a spine buffer adds, so feeds are
# loads of the drivers, like the spine buffers.
# A configuration that sets CLOCK_FAR_TRUNK_SIDES gives the drivers north and south of the
# history SRAM far trunks of their own, so that no far trunk runs round the SRAM.
set far_sides [expr {[info exists ::env(CLOCK_FAR_TRUNK_SIDES)] && $::env(CLOCK_FAR_TRUNK_SIDES)}]
set history_middle 0
foreach inst [$block getInsts] {
  if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set history_middle [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set driver_nets {}
set trunk_loads [dict create]
# The drivers are taken by their bearing from the clock pin, so that those that share a trunk
# buffer stand side by side and its net stays short: two far drivers 670 um apart on one
# trunk gave 0.77 ns of slew at ss.
set driver_groups {}
lassign [far_split [concat $taps $feeds] $pin_x] near_taps far_taps
set groups [clusters $near_taps $::env(CLOCK_SPINE_RUN) $::env(CLOCK_DRIVER_SPAN)]
if {[llength $far_taps]} {
  lappend groups {*}[clusters $far_taps [far_limit SPINE_RUN] $::env(CLOCK_DRIVER_SPAN)]
}
foreach group $groups {
  lassign [centre $group] x y
  lappend driver_groups [list [expr {atan2($y - $south_top, $x - $pin_x)}] $group]
}
foreach entry [lsort -real -index 0 $driver_groups] {
  set group [lindex $entry 1]
  lassign [centre $group] x y
  set trunk_name clk_trunk_[expr {$x < $pin_x ? "west" : "east"}]
  if {abs($x - $pin_x) > $::env(CLOCK_TRUNK_REACH)} {
    append trunk_name _far
    if {$far_sides} {
      append trunk_name [expr {$y < $history_middle ? "_south" : "_north"}]
    }
  }
  dict incr trunk_loads $trunk_name
  set trunk_limit [expr {[string match *_far* $trunk_name] ? $::env(CLOCK_FAR_TRUNK_LOADS) : $::env(CLOCK_TRUNK_LOADS)}]
  append trunk_name _[expr {([dict get $trunk_loads $trunk_name] - 1) / $trunk_limit}]
  if {![dict exists $trunk_nets $trunk_name]} {
    dict set trunk_nets $trunk_name \
      [add_buffer $trunk_cell $trunk_name $pin_x [expr {$south_top + 10}] $trunk_feed]
  }
  set trunk_net [dict get $trunk_nets $trunk_name]
  set driver_cell [sized_cell [llength $group] $::env(CLOCK_DRIVER_SIZES)]
  set driver_net [add_buffer $driver_cell clk_spine_driver_[llength $driver_nets] $x $y $trunk_net]
  lappend driver_nets $driver_net
  foreach tap $group {
    [lindex $tap 0] connect $driver_net
  }
}
# FAR TRUNK REPEATERS
# A far trunk runs 1.7 to 2.2 mm from its buffer by the clock pin to its drivers, and its far
# ends read up to 0.80 ns of slew at ss against the 0.75 ns limit. Each far trunk gets a
# second buffer halfway to the centre of its drivers, which takes them over.
foreach trunk_name [lsort [dict keys $trunk_nets]] {
  if {![string match *_far* $trunk_name]} {
    continue
  }
  set trunk_net [dict get $trunk_nets $trunk_name]
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      lassign [[$iterm getInst] getLocation] lx ly
      set sum_x [expr {$sum_x + [um $lx]}]
      set sum_y [expr {$sum_y + [um $ly]}]
    }
  }
  set mid_x [expr {($pin_x + $sum_x / [llength $loads]) / 2}]
  set mid_y [expr {($south_top + 10 + $sum_y / [llength $loads]) / 2}]
  set repeater_net [add_buffer $trunk_cell ${trunk_name}_repeater $mid_x $mid_y $trunk_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $repeater_net
  }
  lappend driver_nets $repeater_net
}

utl::info FLW 907 "Clock: [llength $registers] registers on $leaf leaves, [llength $gate_loads] clock gates\
  ([llength $gates] before copies, [llength $feeds] of them on feed buffers) on [llength $spine_nets] spine buffers."

# TRUNK RULE
# The trunk and the spine drivers' nets get double spacing. Double width as well added so much
# capacitance that the drivers' input slew rose over the 0.75 ns limit at ss.
create_ndr -name clock_trunk -spacing *2
foreach net [lsort -unique [list $clock_net $trunk_feed {*}[dict values $trunk_nets] {*}$driver_nets]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
