# CLOCK DELAY CELLS AND SINK ARRIVALS
# Shared by the balance at global route (clock_balance.tcl) and the post-route repair stage (post_route_repair.tcl).

# DELAY CELLS
# Delay that each cell adds in front of a leaf buffer or a clock gate at the slow corner, as
# timed on the placed tree, and its power in uW on the workload at tt, from the power report of
# run 30. Chains of up to three are tried, so that a gate's narrow window can be met. clkbuf_8
# and clkbuf_16 are left out: as delay cells they gave the steps of clkbuf_2 and clkbuf_4 at two
# to four times the power, and 317 of them took 3.4 mW in run 30. The 0.86 ns cells are left out
# too, since no driver has that much room under the window.
set ::balance_cells {
  sky130_fd_sc_hd__clkbuf_2 0.17 3.1
  sky130_fd_sc_hd__clkbuf_4 0.23 4.4
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.33 5.3
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.36 5.2
  sky130_fd_sc_hd__dlygate4sd1_1 0.40 4.1
  sky130_fd_sc_hd__dlygate4sd2_1 0.45 4.0
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.48 5.5
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.51 5.2
}
set ::balance_chains {{{} 0.0 0.0}}
foreach {first first_delay first_power} $::balance_cells {
  lappend ::balance_chains [list [list $first] $first_delay $first_power]
  foreach {second second_delay second_power} $::balance_cells {
    lappend ::balance_chains [list [list $first $second] [expr {$first_delay + $second_delay}] \
      [expr {$first_power + $second_power}]]
    foreach {third third_delay third_power} $::balance_cells {
      lappend ::balance_chains [list [list $first $second $third] \
        [expr {$first_delay + $second_delay + $third_delay}] [expr {$first_power + $second_power + $third_power}]]
    }
  }
}

# The chain of least power whose delay lies from low + margin to high - margin, nearest the
# middle among equals. Where the window is too narrow for that, the chain nearest its middle
# from low to high; empty if none fits.
proc cheapest_chain {low high margin} {
  set middle [expr {($low + $high) / 2.0}]
  set best ""
  set best_power 1e9
  set best_offset 1e9
  foreach chain $::balance_chains {
    lassign $chain cells delay power
    if {[llength $cells] == 0 || $delay < $low + $margin || $delay > $high - $margin} {
      continue
    }
    set offset [expr {abs($delay - $middle)}]
    if {$power < $best_power - 0.05 || ($power < $best_power + 0.05 && $offset < $best_offset)} {
      set best $cells
      set best_power $power
      set best_offset $offset
    }
  }
  if {$best ne ""} {
    return $best
  }
  foreach chain $::balance_chains {
    lassign $chain cells delay power
    if {[llength $cells] == 0 || $delay < $low || $delay > $high} {
      continue
    }
    set offset [expr {abs($delay - $middle)}]
    if {$offset < $best_offset - 0.005 || ($offset < $best_offset + 0.005 && $power < $best_power)} {
      set best $cells
      set best_power $power
      set best_offset $offset
    }
  }
  return $best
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
