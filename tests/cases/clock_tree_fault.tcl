# FAULT
# Bad copies of the routed DEF for the clock tree check. FAULT_CASE delay puts one delay cell
# in front of the clk0 pin of table T3, which moves that pin alone by about 0.8 ns at the slow
# corner. FAULT_CASE ungated takes the same pin off its wrapper's clock gate and hangs it on the
# net that clocks the gate.
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

set sram [$block findInst u_table3.u_macro]
if {$sram eq "NULL"} {
  error "fault: no instance u_table3.u_macro"
}
set pin [$sram findITerm clk0]
set net [$pin getNet]
if {$net eq "NULL"} {
  error "fault: u_table3.u_macro/clk0 has no net"
}

switch $::env(FAULT_CASE) {
  delay {
    lassign [$pin getAvgXY] - x y
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
    $pin disconnect
    set delay [odb::dbInst_create $block $master fault_delay]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clk]
    [$delay findITerm X] connect $net
    $pin connect $net
  }
  ungated {
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      error "fault: u_table3.u_macro/clk0 is not driven by a clock gate"
    }
    set gate_clock [[$gate findITerm CLK] getNet]
    $pin disconnect
    $pin connect $gate_clock
  }
  default {
    error "fault: unknown case $::env(FAULT_CASE)"
  }
}

write_def $::env(FAULT_OUT)
