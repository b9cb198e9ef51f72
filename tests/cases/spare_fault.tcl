foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set inst [$block findInst spare_g00_1_mux2_1]

# A met1 shape of VSS over the output pin leaves it no access point. A met1 blockage there
# was not enough: the router still reached the pin.
if {[info exists ::env(FAULT_CASE)] && $::env(FAULT_CASE) eq "covered"} {
  set box [[$inst findITerm X] getBBox]
  set margin 200
  odb::dbSBox_create [lindex [[$block findNet VSS] getSWires] 0] [[ord::get_db_tech] findLayer met1] \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] STRIPE
  puts "fault: met1 of VSS over spare_g00_1_mux2_1/X at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  write_def $::env(FAULT_OUT)
  exit
}

lassign [$inst getLocation] x y
set site [[lindex [$block getRows] 0] getSite]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [$site getWidth]}] $y
$inst setPlacementStatus FIRM
puts "fault: spare_g00_1_mux2_1 moved from $x $y to [$inst getLocation]"
write_def $::env(FAULT_OUT)
