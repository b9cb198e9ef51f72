# PASS-THROUGH PINS ON THE NORTH EDGE
# The 128 pt_out_data pins go in bit order from the west onto the north edge, from the west
# side of the region that holds the second pass-through stage, which is the north-east
# region's west side, on met2 at two tracks a pin like the south edge's pins. Their old
# shapes on the east edge are taken off first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion pt_second]
if {$region eq "NULL"} {
  error "eco: no region pt_second"
}
set box [lindex [$region getBoundaries] 0]
set west [expr {[$box xMin] / double($dbu)}]

set tech_layer [[ord::get_db_tech] findLayer met2]
set track_pitch [expr {[$tech_layer getPitchX] / double($dbu)}]
set track_offset [expr {[$tech_layer getOffsetX] / double($dbu)}]
set pin_pitch [expr {2 * $track_pitch}]
set pin_width [expr {[$tech_layer getWidth] / double($dbu)}]
set pin_depth 0.485
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

set bits 128
set first [expr {$track_offset + ceil(($west - $track_offset) / $track_pitch) * $track_pitch}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set bterm [$block findBTerm "pt_out_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "eco: no port pt_out_data\[$bit\]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set x [expr {$first + $bit * $pin_pitch}]
  place_pin -pin_name [$bterm getName] -layer met2 -location [list $x [expr {$die_top - $pin_depth / 2.0}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}
utl::info FLW 930 [format "Pins pt_out_data\[0:127\] on met2 along the north edge from x = %.3f to %.3f um." \
  $first [expr {$first + ($bits - 1) * $pin_pitch}]]
