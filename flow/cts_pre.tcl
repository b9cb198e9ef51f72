source $::env(TSC_FLOW_DIR)/padding.tcl

# BUFFER STRIP
# The hard copy of the buffer strip under the history SRAM, made for the legalization after
# global placement, goes, so that repair can place its buffers there again.
set block [ord::get_db_block]
set soft_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $soft_boxes} {
    odb::dbBlockage_destroy $blockage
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
