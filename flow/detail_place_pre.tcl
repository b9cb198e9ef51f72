source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The soft strip along the tables' top edges under the history SRAM is kept for the buffers
# that repair adds at the read-data pins. Global placement left two a22oi_4 of the response
# FIFO's read select at it, where legalization put them, so any cell in the channel other
# than a buffer, inverter, tie cell or fixed cell is first moved past the strip's nearer end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set history ""
foreach inst [$block getInsts] {
  if {[string match sky130_sram_2kbyte_* [[$inst getMaster] getName]]} {
    set history [$inst getBBox]
  }
}
set strip ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] > [$core yMin] && [$box xMin] < [$history xMax] && [$box xMax] > [$history xMin]
      && [$box yMax] <= [$history yMin]} {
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
utl::info FLW 914 "Buffer strip: $moved cells moved out before legalization."
