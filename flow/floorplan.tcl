set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

set halo $::env(MACRO_HALO)
set channel $::env(MACRO_CHANNEL)
set clock_channel $::env(MACRO_CLOCK_CHANNEL)
set core_gap $::env(MACRO_CORE_GAP)
set row_gap $::env(MACRO_ROW_GAP)

# MACRO QUERIES
set tables {}
set history {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_sram_1kbyte_1rw1r_32x256_8 $master]} {
    regexp {u_table(\d+)} [$inst getName] -> index
    lappend tables [list $index $inst]
  } elseif {[string match sky130_sram_2kbyte_1rw1r_32x512_8 $master]} {
    lappend history $inst
  }
}
set tables [lsort -integer -index 0 $tables]
if {[llength $tables] != 8 || [llength $history] != 1} {
  error "floorplan: expected 8 table SRAMs and 1 history SRAM, found [llength $tables] and [llength $history]"
}

# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM pins routed clean.
proc top_edge_below {limit} {
  expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}
}
proc top_edge_above {limit} {
  expr {ceil(($limit - 0.8) / 6.9) * 6.9 + 0.8}
}
proc on_sites {x} {
  expr {round($x / 0.46) * 0.46}
}

proc place_sram {inst x y orientation} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc bbox_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

# NORTH ROW
# T0 to T3 from the west, port 0 facing south.
set table_width [expr {[[[lindex $tables 0 1] getMaster] getWidth] / double($dbu)}]
set table_height [expr {[[[lindex $tables 0 1] getMaster] getHeight] / double($dbu)}]
set north_top [top_edge_below [expr {$core_ury - $row_gap}]]
set north_y [expr {$north_top - $table_height}]
set x [on_sites [expr {$core_llx + $core_gap}]]
foreach entry [lrange $tables 0 3] {
  place_sram [lindex $entry 1] $x $north_y R0
  set x [on_sites [expr {$x + $table_width + $channel}]]
}

# SOUTH ROW
# T4 to T7 from the west, flipped so that port 0 faces north; the clock and south pins
# enter through the wider channel between T5 and T6.
set south_top [top_edge_above [expr {$core_lly + $row_gap + $table_height}]]
set south_y [expr {$south_top - $table_height}]
set x [on_sites [expr {$core_llx + $core_gap}]]
foreach entry [lrange $tables 4 7] {
  place_sram [lindex $entry 1] $x $south_y MX
  if {[lindex $entry 0] == 5} {
    set x [on_sites [expr {$x + $table_width + $clock_channel}]]
  } else {
    set x [on_sites [expr {$x + $table_width + $channel}]]
  }
}

# HISTORY SRAM
# In the middle band above the east end of the south row, flipped like the south row.
set history [lindex $history 0]
set history_width [expr {[[$history getMaster] getWidth] / double($dbu)}]
set history_height [expr {[[$history getMaster] getHeight] / double($dbu)}]
set history_top [top_edge_above [expr {$south_top + $::env(HISTORY_CHANNEL) + $history_height}]]
set history_x [on_sites [expr {$core_urx - $::env(HISTORY_EAST_GAP) - $history_width}]]
place_sram $history $history_x [expr {$history_top - $history_height}] MX

# BLOCKAGES
# Hard blockages keep cells off the macro edges, out of the strips between the macros and
# the core edge and out of the channels between macros, which carry only the buses, the
# south pins and the clock trunk. Logic that legalization pushed into soft channels stood
# in the way of those wires.
proc blockage {x1 y1 x2 y2 soft} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set srams [concat [lmap entry $tables {lindex $entry 1}] [list $history]]
foreach inst $srams {
  lassign [bbox_um $inst] x1 y1 x2 y2
  blockage [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}] 0
}

foreach row [list [lrange $tables 0 3] [lrange $tables 4 7]] {
  set boxes [lmap entry $row {bbox_um [lindex $entry 1]}]
  lassign [lindex $boxes 0] west_x1 y1 - y2
  # The strip along the core edge is soft, so that the clock gate of each table's port-1
  # clock pin, which faces the edge, can be legalized beside the pin.
  if {$y1 > ($core_lly + $core_ury) / 2} {
    blockage $core_llx [expr {$y2 + $halo}] [lindex $boxes end 2] $core_ury 1
  } else {
    blockage $core_llx $core_lly [lindex $boxes end 2] [expr {$y1 - $halo}] 1
  }
  blockage $core_llx [expr {$y1 - $halo}] [expr {$west_x1 - $halo}] [expr {$y2 + $halo}] 0
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    blockage [expr {[lindex $west 2] + $halo}] $y1 [expr {[lindex $east 0] - $halo}] $y2 0
  }
}

# The strip along the tables' top edges under the history SRAM stays soft, for the buffers
# of the read data pins that face it.
lassign [bbox_um $history] x1 y1 x2 y2
set strip_top [expr {$south_top + $halo + $::env(HISTORY_BUFFER_STRIP)}]
blockage [expr {$x1 - $halo}] $south_top [expr {$x2 + $halo}] [expr {$south_top + $halo}] 0
blockage [expr {$x1 - $halo}] [expr {$south_top + $halo}] [expr {$x2 + $halo}] $strip_top 1
blockage [expr {$x1 - $halo}] $strip_top [expr {$x2 + $halo}] [expr {$y1 - $halo}] 0

# The history SRAM's port-0 bus on its north face turns west at its north-west corner, where
# global routing overflowed: the cells are kept off a square around that corner.
set corner $::env(HISTORY_CORNER_KEEPOUT)
blockage [expr {$x1 - $halo - $corner}] [expr {$y2 - $corner}] [expr {$x1 + $corner}] [expr {$y2 + $halo + $corner}] 0

# SCAN FLOPS
source $::env(TSC_FLOW_DIR)/scan_swap.tcl

# PASS-THROUGH STAGES
# The second stage is held to the south-west corner of the north-east region, so that its
# outputs reach the pins on the region's east edge and, in the ECO revision, on its north
# edge. The first stage is held to the west edge of the middle band beside pt_in. The
# regions are set after the scan swap, which makes the flops anew.
proc stage_region {name pattern x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no instance matches $pattern"
  }
  utl::info FLW 906 "Region $name: $count instances in [format %.0f $x1] [format %.0f $y1] [format %.0f $x2] [format %.0f $y2]."
}

set stage_size $::env(PASSTHROUGH_REGION)
set north_east_x [expr {[lindex [bbox_um [lindex $tables 3 1]] 2] + $halo}]
set north_east_y [expr {$north_y + $halo}]
stage_region pt_second {u_passthrough.pt_out_data*} $north_east_x $north_east_y \
  [expr {$north_east_x + $stage_size}] [expr {$north_east_y + $stage_size}]
set band_middle [expr {($north_y + $south_top) / 2.0}]
stage_region pt_first {u_passthrough.pt_first_data*} $core_llx [expr {$band_middle + 100}] \
  [expr {$core_llx + $stage_size}] [expr {$band_middle + 100 + $stage_size}]
