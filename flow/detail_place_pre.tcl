source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The soft strip along the tables' top edges under the history SRAM is kept for the buffers
# that repair adds at the read-data pins. Legalization after global placement put logic there
# too (two a22oi_4 of the response FIFO's read select), so for this first legalization a hard
# copy of the strip keeps it empty; the clock tree stage takes the copy away again.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
