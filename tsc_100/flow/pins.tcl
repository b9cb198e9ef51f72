# PINS OF THE SPEED GRADE
# tsc_100 replaces tsc in the top level without a change to the top's floorplan, so every
# signal pin takes the shape, layer and place that it has in the placed base (written by
# tsc_100/flow/pins_dump.tcl). The pins are firm, so the pin placer that runs after this hook
# leaves them where they are. A pin that the grade has and the base has not, or the other way
# round, stops the flow.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set file [open $::env(TSC_PIN_FILE)]
set placed {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the base's pin $name is not a port of this design"
  }
  if {![dict exists $placed $name]} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    dict set placed $name 1
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}
close $file
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    error "pins: [$bterm getName] has no pin in the base"
  }
}
puts "pins: [dict size $placed] signal pins placed as in the base"
