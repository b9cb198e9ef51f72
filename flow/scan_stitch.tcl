set block [ord::get_db_block]
set chain_count 16
set chain_limit 600

# CLOCK OF EACH SCAN FLOP
# The clock net is followed back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $inst $x $y]
}
foreach port [dict keys $domains] {
  if {$port ni {clk cfg_clk}} {
    error "scan: [llength [dict get $domains $port]] scan flops on clock '$port'"
  }
}

# RESET FLOPS
# The reset nets are followed from the reset ports through buffers, inverters and the plain
# flops of the reset synchronizers. A scan flop has a synchronous reset when its D input, or
# a gate that drives it, reads one of these nets.
set reset_nets {}
set pending {}
foreach port {rst_n cfg_rst_n} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $reset_nets $net]} {
    continue
  }
  dict set reset_nets $net 1
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__(buf|inv|clkbuf|clkinv|dfxtp)_} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc has_reset {flop reset_nets} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[dict exists $reset_nets $net]} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [dict exists $reset_nets [$input getNet]]} {
      return 1
    }
  }
  return 0
}

# Buffers and inverters are looked through, back to the cell that makes the value.
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {__(buf|inv|clkbuf|clkinv)_} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $driver
}

# A reset flop stays known after reset when the logic before its D input, up to four gates
# deep, reads only reset flops, input ports, tie cells and the reset itself. A reset flop that loads data
# from a register without a reset, such as a FIFO word, turns unknown again.
proc known_cone {net reset_nets depth} {
  if {$net eq "NULL" || [dict exists $reset_nets $net]} {
    return 1
  }
  set source [source_of $net]
  if {$source eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set master [[$source getMaster] getName]
  if {[regexp {__conb_} $master]} {
    return 1
  }
  if {[regexp {__s?e?df} $master]} {
    return [has_reset $source $reset_nets]
  }
  if {$depth == 0} {
    return 0
  }
  foreach input [$source getITerms] {
    if {[$input isInputSignal] && ![known_cone [$input getNet] $reset_nets [expr {$depth - 1}]]} {
      return 0
    }
  }
  return 1
}

proc stays_known {flop reset_nets} {
  expr {[has_reset $flop $reset_nets] && [known_cone [[$flop findITerm D] getNet] $reset_nets 4]}
}

# The flop nearest to (x, y) in another chain of the same clock that passes the test, other
# than the end that chain has taken or will take.
proc nearest_donor {chains chain ends test reset_nets x y} {
  lassign [lindex $chains $chain] clock
  set best ""
  set best_distance 1e18
  for {set other 0} {$other < [llength $chains]} {incr other} {
    lassign [lindex $chains $other] other_clock other_flops
    if {$other == $chain || $other_clock ne $clock} {
      continue
    }
    set limit [expr {$other < $chain ? [llength $other_flops] - 1 : [lindex $ends $other]}]
    for {set index 0} {$index < [llength $other_flops]} {incr index} {
      set flop [lindex $other_flops $index]
      if {$index == $limit || ![$test $flop $reset_nets]} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best [list $other $flop]
        set best_distance $distance
      }
    }
  }
  return $best
}

# A chain ends on its easternmost flop that stays known after reset, so that scan_out is
# known once reset has been applied. A chain with none takes the nearest one of its clock
# domain from another chain. Where the domain has none to spare, it ends on its easternmost
# reset flop, or on the nearest reset flop of another chain.
proc end_chains {chains reset_nets} {
  set ends {}
  foreach entry $chains {
    lassign $entry clock flops
    set found -1
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {[stays_known [lindex $flops $index] $reset_nets]} {
        set found $index
        break
      }
    }
    lappend ends $found
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock flops
    set found [lindex $ends $chain]
    if {$found >= 0} {
      set flop [lindex $flops $found]
      lset chains $chain [list $clock [concat [lreplace $flops $found $found] [list $flop]]]
      continue
    }
    lassign [[lindex $flops end] getLocation] x y
    set best [nearest_donor $chains $chain $ends stays_known $reset_nets $x $y]
    if {$best eq ""} {
      for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {[has_reset [lindex $flops $index] $reset_nets]} {
          set flop [lindex $flops $index]
          lset chains $chain [list $clock [concat [lreplace $flops $index $index] [list $flop]]]
          break
        }
      }
      if {$index >= 0} {
        continue
      }
      set best [nearest_donor $chains $chain $ends has_reset $reset_nets $x $y]
    }
    if {$best eq ""} {
      error "scan: no flop with a reset for chain $chain"
    }
    lassign $best other flop
    lassign [lindex $chains $other] other_clock other_flops
    set index [lsearch -exact $other_flops $flop]
    lset chains $other [list $other_clock [lreplace $other_flops $index $index]]
    if {[lindex $ends $other] > $index} {
      lset ends $other [expr {[lindex $ends $other] - 1}]
    }
    lset chains $chain [list $clock [concat $flops [list $flop]]]
  }
  return $chains
}

# CHAINS
# cfg_clk flops form the last chain. The clk flops are cut into bands by height, and each
# band is ordered from west to east, from scan_in on the west edge to scan_out on the east.
set chains {}
set clk_flops [lsort -integer -index 2 [dict get $domains clk]]
set bands [expr {$chain_count - 1}]
set band_size [expr {int(ceil([llength $clk_flops] / double($bands)))}]
for {set chain 0} {$chain < $bands} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
  lappend chains [list clk [lmap flop [lsort -integer -index 1 $band] {lindex $flop 0}]]
}
set cfg_flops [lsort -integer -index 1 [dict get $domains cfg_clk]]
lappend chains [list cfg_clk [lmap flop $cfg_flops {lindex $flop 0}]]
set chains [end_chains $chains $reset_nets]

# STITCH
proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $q connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  set length [llength $flops]
  if {$length == 0 || $length > $chain_limit} {
    error "scan: chain $chain has $length flops"
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [output_net $flop]
  }

  # The scan output was tied low until now: its tie cell goes once nothing else reads it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set readers [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers] == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }

  puts $report [format "%-6d %-8s %6d  %-40s %s" $chain $clock $length \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
utl::info FLW 902 "Scan: [llength $chains] chains stitched, report in scan_chains.txt."
