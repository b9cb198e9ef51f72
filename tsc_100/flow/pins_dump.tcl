# Writes the signal pins of a placed or routed database as lines of name, layer and box in
# database units, for the pins hook of the speed grade (tsc_100/flow/pins.tcl).
read_db $::env(PINS_DB)
set lines {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set file [open $::env(PINS_OUT) w]
puts $file [join [lsort $lines] \n]
close $file
