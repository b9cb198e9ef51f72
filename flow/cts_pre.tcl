source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The hard blockages that closed the strip under the history SRAM for the legalization after
# global placement (detail_place_pre.tcl) go, so that repair can buffer the read-data pins
# there: the hard blockages of one row's height that lie inside the soft strip.
set block [ord::get_db_block]
set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend strips [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box yMax] - [$box yMin] != $row_height} {
    continue
  }
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbBlockage_destroy $blockage
      break
    }
  }
}

# SRAM CLOCK PINS
# An SRAM clock pin that hangs straight on clk is taken off before the tree is built and joined
# to the register tree afterwards, so that it is not balanced on a separate, earlier tree. A pin
# behind its wrapper's clock gate stays where it is, since the gate is a sink of the tree, and
# so does a pin held at a constant.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::sram_pins_taken {}
set gated 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {clk0 clk1} {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {$net eq $clock_net} {
      $pin disconnect
      lappend ::sram_pins_taken [list [$inst getName] $name]
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {dlclkp} [[[$driver getInst] getMaster] getName]]} {
        incr gated
      }
    }
  }
}
utl::info FLW 904 "Clock: [llength $::sram_pins_taken] SRAM clock pins taken off clk before the tree, $gated behind clock gates."

# CLK TREE
# clk gets its trunk, spine and leaves here; the tree builder then builds cfg_clk alone.
source $::env(TSC_FLOW_DIR)/clock_tree.tcl
