set block [ord::get_db_block]

# ROWS UNDER HARD BLOCKAGES
# Rows are cut away under the macro halos and the channels between the macros, so that no
# tap or cell can land there.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set name [$row getName]
    set west_sites [expr {([$box xMin] - $x) / $spacing}]
    set east_x [expr {$x + int(ceil(([$box xMax] - $x) / double($spacing))) * $spacing}]
    set east_sites [expr {([$row_box xMax] - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}

# TAPS
# Row pieces under 14 um would get no tap, so they are dropped.
tapcell -tapcell_master $::env(TAP_CELL_NAME) -distance 14 -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO) -row_min_width 14

# ROWS OF THE CORE-EDGE STRIPS
# The tap step takes away most rows between the tables and the core edge. They are made
# again over the whole strip, on the rows' grid, with a tap every 14 um or less, so that the clock
# gate beside each table's port-1 clock pin has rails, which reach the supply straps in the
# channels. The strip's soft blockage keeps the placer's cells off these rows.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set grid {}
foreach row [$block getRows] {
  dict set grid [lindex [$row getOrigin] 1] [list [$row getSite] [$row getOrient]]
}
set strips [dict create north {1e12 0 0 0} south {1e12 0 0 0}]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_1kbyte_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set side [expr {[$box yMin] > $core_middle ? "north" : "south"}]
  lassign [dict get $strips $side] west east low high
  if {$side eq "north"} {
    set low [expr {[$box yMax] + $halo}]
    set high [$core yMax]
  } else {
    set low [$core yMin]
    set high [expr {[$box yMin] - $halo}]
  }
  dict set strips $side [list [expr {min($west, [$core xMin])}] [expr {max($east, [$box xMax])}] $low $high]
}
set rows 0
set taps 0
dict for {side strip} $strips {
  lassign $strip west east low high
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] < $east && [$box xMax] > $west} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getMaster] eq $tap_master && [$box yMin] >= $low && [$box yMax] <= $high \
        && [$box xMin] < $east && [$box xMax] > $west} {
      odb::dbInst_destroy $inst
    }
  }
  foreach y [lsort -integer [dict keys $grid]] {
    lassign [dict get $grid $y] site orient
    set site_width [$site getWidth]
    if {$y < $low || $y + [$site getHeight] > $high} {
      continue
    }
    set sites [expr {($east - $west) / $site_width}]
    set tap_step [expr {(round(14 * $dbu) / $site_width) * $site_width}]
    odb::dbRow_create $block STRIP_${side}_$y $site $west $y $orient HORIZONTAL $sites $site_width
    incr rows
    for {set tap_x $west} {$tap_x < $west + $sites * $site_width - [$tap_master getWidth]} {incr tap_x $tap_step} {
      set tap [odb::dbInst_create $block $tap_master TAP_STRIP_$taps]
      $tap setOrient $orient
      $tap setLocation $tap_x $y
      $tap setPlacementStatus FIRM
      incr taps
    }
  }
}
utl::info FLW 911 "Taps: $rows rows of the core-edge strips made again, with $taps taps."
