# SCAN SPLICE
# The spare flops of the cover pass come after the scan stitch. Each goes into a chain just
# ahead of the nearest clk scan flop that is already in one, so that the chain's last flop,
# and with it the value at scan_out after reset, stays the same. The chain listing is then
# written again from the netlist, walking each chain from scan_in to scan_out.
set block [ord::get_db_block]

set chained {}
set new_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdfxtp_} [[$inst getMaster] getName]]} {
    continue
  }
  set scd [[$inst findITerm SCD] getNet]
  if {$scd eq "NULL"} {
    if {![string match spare_* [$inst getName]]} {
      error "scan splice: [$inst getName] is on no chain and is no spare"
    }
    lappend new_flops $inst
  } else {
    lappend chained $inst
  }
}

# Registers of the logic are clocked through the tree's gates and buffers only after the
# tree is built, so at this stage a clk register is one whose clock net leads back to clk;
# the first pass's spare flops sit on clk itself.
proc leads_to_clk {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return 0
}
set candidates [lmap inst $chained {expr {[leads_to_clk $inst] ? $inst : [continue]}}]

set spliced 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan splice: no chained clk flop for [$flop getName]"
  }
  set scd [$best findITerm SCD]
  set upstream [$scd getNet]
  $scd disconnect
  [$flop findITerm SCD] connect $upstream
  set net [odb::dbNet_create $block "[$flop getName]_scan"]
  [$flop findITerm Q] connect $net
  $scd connect $net
  lappend candidates $flop
  incr spliced
}

# LISTING
set listing_file $::env(REPORTS_DIR)/scan_chains.txt
set file [open $listing_file]
set old_lines [split [string trim [read $file]] \n]
close $file
set clocks {}
foreach line [lrange $old_lines 1 end] {
  if {[regexp {^(\d+)\s+(\S+)\s+\d+\s} $line -> chain clock]} {
    dict set clocks $chain $clock
  }
}

# The placer has buffered the ports and the timing-driven placement has rebuffered long nets,
# some with pairs of inverters and through the logic's own inverters, so the walk follows
# buffers and inverters from a net, up to 24 deep, and takes
# the scan inputs and scan_out that it reaches through an even number of inverters; one reached
# through an odd number stops the stage.
proc scan_step {net out_net} {
  set pending [list [list $net 0]]
  set flops {}
  set reached_out 0
  for {set depth 0} {$depth < 24 && [llength $pending] > 0} {incr depth} {
    set next {}
    foreach entry $pending {
      lassign $entry net parity
      if {$net eq $out_net} {
        if {$parity} {
          error "scan splice: scan_out reached through an odd number of inverters"
        }
        set reached_out 1
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          if {$parity} {
            error "scan splice: [$inst getName] reached through an odd number of inverters"
          }
          lappend flops $inst
        } elseif {[regexp {__(buf|clkbuf|bufbuf|inv|clkinv|clkinvlp|bufinv)_} $master - kind]} {
          set inverts [expr {$kind in {inv clkinv clkinvlp bufinv}}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$parity ^ $inverts}]]
            }
          }
        }
      }
    }
    if {[llength $flops] > 0 || $reached_out} {
      break
    }
    set pending $next
  }
  list $flops $reached_out
}

set report [open $listing_file.new w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
set total 0
for {set chain 0} {[dict exists $clocks $chain]} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while 1 {
    lassign [scan_step $net $out_net] readers reached_out
    if {[llength $readers] > 1 || ([llength $readers] == 1 && $reached_out)} {
      error "scan splice: net [$net getName] of chain $chain forks"
    }
    if {$reached_out} {
      break
    }
    if {[llength $readers] == 0} {
      error "scan splice: chain $chain stops at [$net getName] short of scan_out\[$chain\]"
    }
    set flop [lindex $readers 0]
    lappend flops $flop
    if {[llength $flops] > 100000} {
      error "scan splice: chain $chain does not end"
    }
    set net [[$flop findITerm Q] getNet]
  }
  puts $report [format "%-6d %-8s %6d  %-40s %s" $chain [dict get $clocks $chain] [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr total [llength $flops]
}
close $report
file rename -force $listing_file.new $listing_file
utl::info FLW 906 "Scan splice: $spliced spare flops put in the chains, $total flops in [dict size $clocks] chains."
