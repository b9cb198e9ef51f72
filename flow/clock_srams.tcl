set block [ord::get_db_block]
set db [ord::get_db]
set leaf_cell [$db findMaster $::env(CLOCK_SRAM_CELL)]
set spine_nets [lmap net [$block getNets] {expr {[regexp {^clk_spine_\d+_clk$} [$net getName]] ? $net : [continue]}}]
if {[llength $spine_nets] == 0} {
  error "clock: no spine of clk to join the SRAM clock pins to"
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set south_top 0
set north_bottom 1e9
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match sky130_sram_1kbyte_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] > $die_middle} {
    set north_bottom [expr {min($north_bottom, [um [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [um [$box yMax]])}]
  }
}
set band_low [expr {$south_top + $::env(MACRO_HALO) + 3}]
set band_high [expr {$north_bottom - $::env(MACRO_HALO) - 6}]

set joined 0
foreach taken $::sram_pins_taken {
  lassign $taken inst_name name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $name]
  if {[$pin getNet] ne "NULL"} {
    error "clock: $inst_name/$name, taken off clk before the tree, is on [[$pin getNet] getName]"
  }
  lassign [$pin getAvgXY] - x y
  set y [expr {min(max([um $y], $band_low), $band_high)}]
  set x [um $x]

  set best ""
  set best_distance 1e18
  foreach net $spine_nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] spine_x spine_y
    set distance [expr {abs([um $spine_x] - $x) + abs([um $spine_y] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  set buffer_name "clk_sram_[string map {. _} $inst_name]_$name"
  set buffer [odb::dbInst_create $block $leaf_cell $buffer_name]
  $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${buffer_name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  $pin connect $net
  incr joined
}
utl::info FLW 905 "Clock: $joined SRAM clock pins joined to the spine through buffers of their own."
