foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PINS TO REACH
# Every signal pin of a spare gate that no net reaches yet (outputs, diodes) joins its
# group's tie net, which a metal-only patch routes again whenever it takes a spare of the
# group. Pins already on a wired net have been reached by the router before.
set tie_nets [dict create]
set probed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g\d+)_} $name - group] || [string match *_tie $name]} {
    continue
  }
  set tie [$block findNet ${group}_low]
  if {$tie eq "NULL"} {
    error "spare access: $name has no tie net ${group}_low"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] ne "NULL"} {
      continue
    }
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm connect $tie
    dict set tie_nets [$tie getName] $tie
    incr probed
  }
}
puts "spare access: $probed pins joined to [dict size $tie_nets] tie nets"

# HELD WIRING
# As in the patch: the tie nets lose their wires, and every other signal net is held, its
# shapes within 30 um of a tie net's pins copied into special wires of the same net.
set margin [expr {30 * $dbu}]
set region {}
foreach net [dict values $tie_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  lappend region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc in_region {box region} {
  foreach area $region {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      return 1
    }
  }
  return 0
}

set copied 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $tie_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_region [$wire getBBox] $region]} {
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr copied
    }
  }
  $net setSpecial
}
puts "spare access: $copied shapes held"

# ROUTE
# The router names every pin that it cannot reach and stops.
set_routing_layers -signal met1-met4
global_route
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -no_timing -verbose 1
puts "spare access: every pin reached"
