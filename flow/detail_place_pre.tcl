source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The soft strip along the tables' top edges under the history SRAM is kept for the buffers
# that repair adds at the read-data pins. Global placement left two a22oi_4 of the response
# FIFO's read select at it, where legalization put them, so any cell in the channel other
# than a buffer, inverter, tie cell or fixed cell is first moved past the strip's nearer end.
set block [ord::get_db_block]
set history ""
foreach inst [$block getInsts] {
  if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]]} {
    set history [$inst getBBox]
  }
}
set strip ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box xMin] < [$history xMax] && [$box xMax] > [$history xMin]
      && [$box yMax] <= [$history yMin] && [$box yMin] >= [$history yMin] - 150 * [$block getDbUnitsPerMicron]} {
    set strip $box
  }
}
if {$strip eq ""} {
  error "detailed placement: no buffer strip under the history SRAM"
}
# Cells anywhere in the channel from the tables' halo up to the history SRAM count, since
# legalization takes a cell in the hard parts to the nearest row of the strip.
set channel_bottom [expr {[$strip yMin] - 20 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} || [$master getType] ne "CORE"
      || [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+|conb|tapvpwrvgnd|decap|fill)_\d+$} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$strip xMin] || $x >= [$strip xMax] || $y <= $channel_bottom || $y >= [$history yMin]} {
    continue
  }
  if {$x - [$strip xMin] < [$strip xMax] - $x} {
    $inst setLocation [expr {[$strip xMin] - [$master getWidth]}] [$box yMin]
  } else {
    $inst setLocation [$strip xMax] [$box yMin]
  }
  incr moved
}

# Legalization must not fill the strip again, so its free stretches, between the fixed cells
# (taps, spares) that stand in it, are closed by hard blockages for this legalization alone;
# the clock tree stage removes them (cts_pre.tcl).
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED} && [$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]
      && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set closed 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] < [$strip yMin] || [$row_box yMax] > [$strip yMax]} {
    continue
  }
  set start [expr {max([$row_box xMin], [$strip xMin])}]
  set end [expr {min([$row_box xMax], [$strip xMax])}]
  set cuts {}
  foreach box $fixed {
    lassign $box x1 y1 x2 y2
    if {$y2 > [$row_box yMin] && $y1 < [$row_box yMax]} {
      lappend cuts [list $x1 $x2]
    }
  }
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if {$x1 > $start} {
      odb::dbBlockage_create $block $start [$row_box yMin] [expr {min($x1, $end)}] [$row_box yMax]
      incr closed
    }
    set start [expr {max($start, $x2)}]
  }
  if {$end > $start} {
    odb::dbBlockage_create $block $start [$row_box yMin] $end [$row_box yMax]
    incr closed
  }
}
utl::info FLW 914 "Buffer strip: $moved cells moved out, $closed stretches closed for legalization."
