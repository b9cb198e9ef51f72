# CLOCK DELAY CELLS AND SINK ARRIVALS
# Shared by the balance at global route (clock_balance.tcl) and the post-route repair stage (post_route_repair.tcl).

# DELAY CELLS
# Delay that each cell adds in front of a leaf buffer or a clock gate at the slow corner,
# as timed on the placed tree. Chains of up to three are tried, so that a gate's narrow
# window can be met.
set ::balance_cells {
  sky130_fd_sc_hd__clkbuf_2 0.17
  sky130_fd_sc_hd__clkbuf_8 0.19
  sky130_fd_sc_hd__clkbuf_16 0.21
  sky130_fd_sc_hd__clkbuf_4 0.23
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.33
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.36
  sky130_fd_sc_hd__dlygate4sd1_1 0.40
  sky130_fd_sc_hd__dlygate4sd2_1 0.45
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.51
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.86
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.91
}
set ::balance_chains {{{} 0.0}}
foreach {first first_delay} $::balance_cells {
  lappend ::balance_chains [list [list $first] $first_delay]
  foreach {second second_delay} $::balance_cells {
    lappend ::balance_chains [list [list $first $second] [expr {$first_delay + $second_delay}]]
    foreach {third third_delay} $::balance_cells {
      lappend ::balance_chains [list [list $first $second $third] [expr {$first_delay + $second_delay + $third_delay}]]
    }
  }
}

proc arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# Earliest and latest late arrival over a driver's own clock pin (for a clock gate) and the
# clock pins that it drives.
proc sink_range {inst} {
  set gate [regexp {dlclkp} [[$inst getMaster] getName]]
  set output [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
  set arrivals {}
  if {$gate} {
    lappend arrivals [arrival [$inst findITerm CLK]]
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [arrival $iterm]
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

# LEAF DRIVERS OF CLK
# The leaf buffers, the SRAM clock buffers and the clock gates.
proc leaf_drivers {} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(leaf|sram)_} [$inst getName]] || [regexp {dlclkp} [[$inst getMaster] getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}
