foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
set inst [[ord::get_db_block] findInst spare_g00_1_mux2_1]
lassign [$inst getLocation] x y
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM
puts "fault: spare_g00_1_mux2_1 moved from $x $y to [$inst getLocation]"
write_def $::env(FAULT_OUT)
