set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PASSES
# The first pass runs on the first global placement, ahead of the scan stitch. The cover pass
# runs on the final global placement, which the pins and the timing pull away from the first
# (the cells east of the history SRAM, the port buffers and tie cells on the edges): it adds
# groups only where a control register or a cell has moved out of reach of every group, and
# the scan splice that follows puts their flops in the chains.
set cover_pass [expr {[info exists spare_pass] && $spare_pass eq "cover"}]

# GROUP CONTENTS
# Every group holds the gates that a late change most often needs. The groups at the trial's
# sites and those by the configuration engine get more of the gates that gate a condition or
# add a register bit, sized from the trial of the CONTROL.BW_HOLD patch on the placed base
# (record Spare cells and the metal-only revision).
set prefix sky130_fd_sc_hd__
set common_cells {mux2_1 nand2_1 nor2_1 and2_1 or2_1 inv_1 inv_1 a21oi_1 o21ai_1 xor2_1 buf_4 dlygate4sd3_1
  diode_2}
set patch_cells [split $::env(SPARE_PATCH_CELLS)]
set engine_cells [split $::env(SPARE_ENGINE_CELLS)]
set channel_cells {buf_4 buf_4 inv_1 inv_1 dlygate4sd3_1}
set flop_cell sdfxtp_1
set tie_cell conb_1

set pitch $::env(SPARE_PITCH)
set least_cells $::env(SPARE_LEAST_CELLS)
set control_reach $::env(SPARE_CONTROL_REACH)
set cell_reach $::env(SPARE_CELL_REACH)
set flop_reach $::env(SPARE_FLOP_REACH)
set flop_margin $::env(SPARE_FLOP_MARGIN)
set flop_neighbours $::env(SPARE_FLOP_NEIGHBOURS)
set row_span $::env(SPARE_ROW_SPAN)
set patch_channels $::env(SPARE_PATCH_CHANNELS)
set patch_instances $::env(SPARE_PATCH_INSTANCES)
set engine_reach $::env(SPARE_ENGINE_REACH)

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# CELLS AND REGISTERS
# Positions come from the first global placement. A register's clock is followed back
# through clock gates to its port.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm CLK]
        if {$input eq "NULL"} {
          set input [[$iterm getInst] findITerm A]
        }
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# CELLS OVER MACROS
# Global placement leaves some cells over a macro, and legalization then puts them at its
# nearest edge. A configuration that sets SPARE_COVER_CHANNELS has the cover pass measure
# such a cell at that edge, and lets the pass place groups in the macro channels.
set cover_channels [expr {$cover_pass && [info exists ::env(SPARE_COVER_CHANNELS)] && $::env(SPARE_COVER_CHANNELS)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc nearest_macro_edge {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set edges [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
        [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
      return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
    }
  }
  list $x $y
}

set cells {}
set clk_registers {}
set control_registers {}
set channel_points [dict create]
set instance_points [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set plain [string map {\\ {}} [$inst getName]]
  foreach pattern $patch_instances {
    if {[string match $pattern $plain]} {
      dict lappend instance_points $pattern [list $x $y]
    }
  }
  if {$cover_channels} {
    lassign [nearest_macro_edge $x $y $macro_boxes] x y
  }
  lappend cells [list $x $y]
  if {[regexp {__s?e?dfx} [$master getName]]} {
    if {[clock_port_of $inst] eq "clk"} {
      lappend clk_registers [list $x $y]
    }
    if {[regexp {^u_(lms|tap_fetch|cfg_engine)\.} [$inst getName] - unit]} {
      lappend control_registers [list $x $y $unit]
    }
  }
}

# The gates that drive each channel's bandwidth rise and fall conditions (the nets
# u_lms.bw_rise[k] and u_lms.bw_fall[k] that synthesis keeps), where the CONTROL.BW_HOLD patch
# cuts them. On run 98 they stood in a column 60 to 200 um east of their channels' estimate
# registers, and the patch's gates, at groups by those registers, gave their drive-1 gates
# 107 to 142 um of new wire and up to 1.10 ns of slew at ss.
foreach net [$block getNets] {
  if {![regexp {^u_lms\.bw_(rise|fall)\[(\d+)\]$} [string map {\\ {}} [$net getName]] - - channel]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      dict lappend channel_points $channel [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
}

# A configuration that sets SPARE_COVER_CHANNELS also has each macro channel covered: the
# timing repair after the cover pass puts buffers of the macros' pins there (a table's
# read-data buffer stood 390 um from the nearest group).
if {$cover_channels} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] || [$box yMin] <= [[$block getCoreArea] yMin] || [$box yMax] >= [[$block getCoreArea] yMax]} {
      continue
    }
    # Points every 100 um along the channel, since one at its centre left a read-data buffer
    # 334.9 um from the nearest group in the 690 um strip under the history SRAM.
    set length [um [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]]
    set steps [expr {max(1, int(ceil($length / 100.0)))}]
    for {set step 0} {$step < $steps} {incr step} {
      set fraction [expr {($step + 0.5) / $steps}]
      if {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin]} {
        lappend cells [list [um [expr {[$box xMin] + $fraction * ([$box xMax] - [$box xMin])}]] \
          [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      } else {
        lappend cells [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [um [expr {[$box yMin] + $fraction * ([$box yMax] - [$box yMin])}]]]
      }
    }
  }
}

proc distance {a b} {
  expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc nearest {point centres} {
  set best 1e9
  foreach centre $centres {
    set best [expr {min($best, [distance $point $centre])}]
  }
  return $best
}

proc near_count {point points reach} {
  set count 0
  foreach other $points {
    if {[distance $point $other] <= $reach} {
      incr count
    }
  }
  return $count
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# GROUP CENTRES
# Groups stand first at the points that the CONTROL.BW_HOLD patch reaches: by the gates that
# drive the bandwidth rise and fall conditions of each set of channels in SPARE_PATCH_CHANNELS,
# and by the registers and cells that each pattern of
# SPARE_PATCH_INSTANCES names in the configuration engine and the response FIFO. A group
# fills its rows from 20 um west of its site, so a site stands 20 um east of the centroid.
# Elsewhere a group stands at the centroid of the cells in each square of a grid that holds
# enough of them. Further groups are added at the centroid of the control registers, and
# then of the cells, that are still farther than the reach from every group.
set centres {}
set patch_sites {}
if {!$cover_pass} {
  set patch_points {}
  foreach channels $patch_channels {
    set points {}
    foreach channel $channels {
      if {![dict exists $channel_points $channel]} {
        error "spares: no driver of a bandwidth rise or fall condition of channel $channel"
      }
      lappend points {*}[dict get $channel_points $channel]
    }
    lappend patch_points $points
  }
  foreach pattern $patch_instances {
    if {![dict exists $instance_points $pattern]} {
      error "spares: no instance matches $pattern"
    }
    lappend patch_points [dict get $instance_points $pattern]
  }
  foreach points $patch_points {
    lassign [centroid $points] x y
    lappend patch_sites [format %.0f [expr {$x + 20}]] [format %.0f $y]
  }
  utl::info FLW 913 "Spares: patch sites [join $patch_sites { }]"
}
foreach {x y} $patch_sites {
  lappend centres [list $x $y]
}
set patch_groups [llength $centres]

set squares {}
if {$cover_pass} {
  set cells_for_grid {}
} else {
  set cells_for_grid $cells
}
foreach cell $cells_for_grid {
  lassign $cell x y
  dict lappend squares "[expr {int($x / $pitch)}],[expr {int($y / $pitch)}]" $cell
}
foreach key [lsort [dict keys $squares]] {
  set members [dict get $squares $key]
  if {[llength $members] >= $least_cells} {
    lappend centres [centroid $members]
  }
}
set grid_groups [expr {[llength $centres] - $patch_groups}]

proc cover {points reach centres} {
  while 1 {
    set worst ""
    set worst_distance $reach
    foreach point $points {
      set gap [nearest $point $centres]
      if {$gap > $worst_distance} {
        set worst $point
        set worst_distance $gap
      }
    }
    if {$worst eq ""} {
      return $centres
    }
    set near {}
    foreach point $points {
      if {[distance $point $worst] <= $reach / 2.0 && [nearest $point $centres] > $reach} {
        lappend near $point
      }
    }
    lappend centres [centroid $near]
  }
}

# The cover pass measures from the groups already placed, each at the mean of its cells. It
# aims inside the reaches by SPARE_COVER_MARGIN, for the cells that legalization and repair
# add or move later, and puts a new group at the point nearest the mean of the points that it
# serves, so that the group lands in rows where those points are and not on a macro between
# them.
proc cover_from_placed {points reach centres} {
  set added {}
  while 1 {
    set worst ""
    set worst_distance $reach
    foreach point $points {
      set gap [nearest $point [concat $centres $added]]
      if {$gap > $worst_distance} {
        set worst $point
        set worst_distance $gap
      }
    }
    if {$worst eq ""} {
      return $added
    }
    set near {}
    foreach point $points {
      if {[distance $point $worst] <= $reach / 2.0 && [nearest $point [concat $centres $added]] > $reach} {
        lappend near $point
      }
    }
    set mean [centroid $near]
    set site [lindex $near 0]
    foreach point $near {
      if {[distance $point $mean] < [distance $site $mean]} {
        set site $point
      }
    }
    lappend added [lrange $site 0 1]
  }
}

if {$cover_pass} {
  set placed_groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] - group]} {
      set box [$inst getBBox]
      dict lappend placed_groups $group [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  set placed_centres [lmap group [lsort [dict keys $placed_groups]] {centroid [dict get $placed_groups $group]}]
  set margin $::env(SPARE_COVER_MARGIN)
  # The conditions' gates move in the final global placement (by up to 100 um on run 99), so
  # the pass adds a patch group wherever one of them stands farther than SPARE_PATCH_REACH
  # from every group.
  set driver_points {}
  foreach channels $patch_channels {
    foreach channel $channels {
      if {![dict exists $channel_points $channel]} {
        error "spares: no driver of a bandwidth rise or fall condition of channel $channel"
      }
      lappend driver_points {*}[dict get $channel_points $channel]
    }
  }
  set centres [cover_from_placed $driver_points $::env(SPARE_PATCH_REACH) $placed_centres]
  set patch_groups [llength $centres]
  set centres [concat $centres [cover_from_placed $control_registers [expr {$control_reach * $margin}] \
    [concat $placed_centres $centres]]]
  set control_groups [expr {[llength $centres] - $patch_groups}]
  set centres [concat $centres [cover_from_placed $cells [expr {$cell_reach * $margin}] \
    [concat $placed_centres $centres]]]
  set grid_groups 0
} else {
  set centres [cover $control_registers $control_reach $centres]
  set control_groups [expr {[llength $centres] - $grid_groups - $patch_groups}]
  set centres [cover $cells $cell_reach $centres]
}

# FREE SITES
# A group fills the gaps between fixed cells in the rows nearest its centre, a few sites at
# a time, outside hard and soft blockages and away from the macros.
# The cover pass may use the soft strips along the core's north and south edges, beside the
# table rows, where each table's clock gate, its delay cells, the tables' tie cells and the
# south port buffers stand more than 400 um from the middle band's groups. The soft strip
# between the history SRAM and the tables below it is a macro channel, kept for the buffers
# of the read data pins, and stays closed like every hard blockage.
set core [$block getCoreArea]
set obstacles {}
set channel_boxes {}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend hard_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set edge_strip [expr {[$box yMin] <= [$core yMin] || [$box yMax] >= [$core yMax]}]
  if {$cover_pass && [$blockage isSoft] && ($cover_channels || $edge_strip)} {
    set over_macro 0
    foreach macro $macro_boxes {
      lassign $macro x1 y1 x2 y2
      if {[um [$box xMin]] < $x2 && [um [$box xMax]] > $x1 && [um [$box yMin]] < $y2 && [um [$box yMax]] > $y1} {
        set over_macro 1
      }
    }
    if {!$edge_strip && !$over_macro} {
      lappend channel_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    continue
  }
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_obstacles {row obstacles} {
  set box [$row getBBox]
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$y2 > [$box yMin] && $y1 < [$box yMax] && $x2 > [$box xMin] && $x1 < [$box xMax]} {
      lappend spans [list $x1 $x2]
    }
  }
  return $spans
}

proc free_at {x width spans} {
  foreach span $spans {
    lassign $span x1 x2
    if {$x < $x2 && $x + $width > $x1} {
      return $x2
    }
  }
  return -1
}

set rows {}
foreach row [$block getRows] {
  lappend rows [list $row [lindex [$row getOrigin] 1]]
}

# Cells go into one row from the centre eastward until the row's span is used, then into the
# next nearest row. A tie cell keeps a free site on each side.
proc place_group {name members centre {closed {}}} {
  upvar 1 rows rows obstacles obstacles row_span row_span
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign $centre cx cy
  set cx [expr {round($cx * $dbu)}]
  set cy [expr {round($cy * $dbu)}]
  set ordered [lsort -integer -index 1 [lmap entry $rows {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $cy)}]}]]
  set placed {}
  set pending $members
  foreach entry $ordered {
    if {[llength $pending] == 0} {
      break
    }
    set row [lindex $entry 0]
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] row_x row_y
    set row_box [$row getBBox]
    # A piece of a row cut by a blockage counts only where it reaches the centre's span.
    if {[$row_box xMin] > $cx + round($row_span * $dbu / 2) || [$row_box xMax] < $cx - round($row_span * $dbu / 2)} {
      continue
    }
    set spans [row_obstacles $row [concat $obstacles $closed]]
    set start [expr {max([$row_box xMin], $cx - round($row_span * $dbu / 2))}]
    set x [expr {$row_x + int(ceil(($start - $row_x) / double($site_width))) * $site_width}]
    set limit [expr {min([$row_box xMax], $start + round($row_span * $dbu))}]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] inst_name master_name
      set master [$db findMaster $master_name]
      set pad [expr {[string match *conb* $master_name] ? $site_width : 0}]
      set width [expr {[$master getWidth] + 2 * $pad}]
      if {$x + $width > $limit} {
        break
      }
      set blocked [free_at $x $width $spans]
      if {$blocked >= 0} {
        set x [expr {$row_x + int(ceil(($blocked - $row_x) / double($site_width))) * $site_width}]
        continue
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$x + $pad}] $row_y
      $inst setPlacementStatus FIRM
      lappend obstacles [list $x $row_y [expr {$x + $width}] [expr {$row_y + [$master getHeight]}]]
      lappend spans [list $x [expr {$x + $width}]]
      lappend placed $inst
      set pending [lrange $pending 1 end]
      set x [expr {$x + $width}]
    }
  }
  if {[llength $pending] > 0} {
    error "spares: no room for group $name near ([um $cx], [um $cy])"
  }
  return $placed
}

# GROUPS
# Inputs are tied low by the group's own tie cell and outputs are left open. The flops are
# clk sinks on the scan enable, and the scan stitch that follows puts them in the chains.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$cover_pass} {
  set report [open $::env(REPORTS_DIR)/spares.txt a]
  puts $report "\ncover pass on the final global placement"
  set index [dict size $placed_groups]
} else {
  set report [open $::env(REPORTS_DIR)/spares.txt w]
  set index 0
}
puts $report [format "%-10s %9s %9s %6s %6s %8s %8s  %s" group x_um y_um cells flops clk_um ctrl_um kind]
set first_index $index
foreach centre $centres {
  set name [format "spare_g%02d" $index]
  set clk_gap [nearest $centre $clk_registers]
  set control_gap [nearest $centre $control_registers]
  set contents $common_cells
  set kind logic
  set patch [expr {$index - $first_index < $patch_groups}]
  set near_engine 0
  foreach register $control_registers {
    if {[lindex $register 2] eq "cfg_engine" && [distance $centre $register] <= $engine_reach} {
      set near_engine 1
    }
  }
  if {$patch} {
    set contents [concat $contents $patch_cells]
    append kind "+patch"
  }
  if {$near_engine} {
    set contents [concat $contents $engine_cells]
    append kind "+engine"
  }
  set flops 0
  if {[near_count $centre $clk_registers [expr {$flop_reach * $flop_margin}]] >= $flop_neighbours} {
    set flops 2
  }
  # A macro channel holds buffers and inverters only, so a group in one, or centred within
  # 30 um of one or on a hard blockage that borders one, holds only those. Under the history
  # SRAM the hard parts of the channel stand 68 um above its buffer rows: a group centred
  # there as a logic group was placed 450 um away, beyond the SRAM (run 99).
  lassign $centre x y
  foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    set bordering 0
    foreach hard $hard_boxes {
      lassign $hard hx1 hy1 hx2 hy2
      if {$x >= $hx1 && $x <= $hx2 && $y >= $hy1 && $y <= $hy2 &&
          $hx1 < $x2 && $hx2 > $x1 && ($hy1 == $y2 || $hy2 == $y1)} {
        set bordering 1
      }
    }
    if {$x >= $x1 && $x <= $x2 && (($y >= $y1 - 30 && $y <= $y2 + 30) || $bordering)} {
      set contents $channel_cells
      set kind channel
      set flops 0
    }
  }
  set members {}
  set position 0
  foreach cell $contents {
    lappend members [list ${name}_[incr position]_$cell $prefix$cell]
  }
  set half [expr {[llength $members] / 2}]
  set members [linsert $members $half [list ${name}_tie $prefix$tie_cell]]
  for {set flop 0} {$flop < $flops} {incr flop} {
    lappend members [list ${name}_flop$flop $prefix$flop_cell]
  }
  # Only a channel group stands in a macro channel; the others keep out of them.
  set closed {}
  if {$kind ne "channel"} {
    set closed [lmap box $channel_boxes {lmap value $box {dbu $value}}]
  }
  set placed [place_group $name $members $centre $closed]

  set tie [$block findInst ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm LO] connect $low
  foreach inst $placed {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SCE {$iterm connect $scan_enable}
        SCD {}
        DIODE {}
        default {$iterm connect $low}
      }
    }
    if {![regexp {__sdf} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  lassign $centre x y
  puts $report [format "%-10s %9.1f %9.1f %6d %6d %8.1f %8.1f  %s" $name $x $y [llength $placed] $flops $clk_gap \
    $control_gap $kind]
  incr index
}
global_connect

# SITES
# Each spare's site, against which the routed layout is checked.
set sites [open $::env(REPORTS_DIR)/spare_sites.txt w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    puts $sites "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
}
close $sites

# Counts of every spare in the block, after this pass.
set counts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
set total 0
puts $report ""
foreach master [lsort [dict keys $counts]] {
  puts $report [format "%-32s %5d" $master [dict get $counts $master]]
  incr total [dict get $counts $master]
}
puts $report [format "%-32s %5d" total $total]
close $report
set added [expr {$index - $first_index}]
utl::info FLW 905 "Spares: $added groups added ($patch_groups at the patch sites, $grid_groups on the grid, $control_groups for the control units), $index groups and $total cells in all."
