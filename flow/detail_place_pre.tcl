source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The soft strip along the tables' top edges under the history SRAM is kept for the buffers
# that repair adds at the read-data pins. The legalization after global placement pulled two
# a22oi_4 of the response FIFO's read select into it, so for this legalization the strip is an
# exclusive region of the buffers, inverters, tie cells and fixed cells that stand in it; the
# clock tree stage removes the region again (cts_pre.tcl).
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
set region [odb::dbRegion_create $block buffer_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
set group [odb::dbGroup_create $region buffer_strip]
set members 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] <= [$strip xMin] || [$box xMin] >= [$strip xMax] || [$box yMax] <= [$strip yMin] || [$box yMin] >= [$strip yMax]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+|conb|tapvpwrvgnd|decap|fill)_\d+$} $master]
      || [$inst getPlacementStatus] in {FIRM LOCKED}} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 914 "Buffer strip: an exclusive region of $members cells for the legalization."
