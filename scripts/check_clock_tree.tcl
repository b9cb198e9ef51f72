set corner $::env(CHECK_CORNER)

# LAYOUT
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# PARASITICS
# The extractor keeps its result in the database, and timing sees it only once it is read
# back as SPEF.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
write_spef $::env(CHECK_SPEF)
read_spef $::env(CHECK_SPEF)

# Drivers left without parasitics, which no clock net may have, or its latencies would leave
# out the wire.
set failures {}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend failures "no parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin ne "" && ![string match "Found *" $pin]} {
    dict set unannotated $pin 1
  }
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# CLOCK SINKS
# The instance names of the database keep the escapes of the DEF, which get_pins takes as
# they are.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each clock is followed from its port through buffers, inverters and clock gates. Antenna
# diodes are counted apart and not judged. A load pin that is none of these, and is no
# register clock pin, is an odd sink and fails. SRAM clock pins reached without passing a
# clock gate are listed apart.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks [dict create register {} gate {} sram_clk0 {} sram_clk1 {} diode {} odd {} ungated_sram {}]
  set nets [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gated
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set cell [get_lib_cells -quiet */$master]
      if {[regexp {__diode_} $master]} {
        dict lappend sinks diode $iterm
      } elseif {[string match sky130_sram_* $master]} {
        dict lappend sinks sram_$pin $iterm
        if {!$gated} {
          dict lappend sinks ungated_sram $iterm
        }
      } elseif {[regexp {__s?dlclkp_} $master] && $pin eq "CLK"} {
        dict lappend sinks gate $iterm
        lappend nets [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $gated]
          }
        }
      } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
        dict lappend sinks register $iterm
      } else {
        dict lappend sinks odd $iterm
      }
    }
  }
  dict set sinks nets [dict keys $seen]
  return $sinks
}

proc driver_name {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_full_name [sta_pin $iterm]]
    }
  }
  return ""
}

# LATENCY
# Insertion delay and skew are taken from the late arrival of the rising clock edge at each
# sink, with the derates of the constraints and the parasitics extracted above. The spread
# from the earliest early arrival to the latest late one is printed beside them, and is not
# judged, because it holds the derates as well as the tree.
set insertion_limit 3.5
set skew_limit 0.6
set rows {}
set sink_file [open $::env(CHECK_SINKS) w]

foreach clock {clk cfg_clk} {
  set sinks [clock_sinks $clock]
  foreach net [dict get $sinks nets] {
    set driver [driver_name $net]
    if {$driver eq "" || [dict exists $unannotated $driver]} {
      lappend failures "$clock net [$net getName] has no parasitics (driver '$driver')"
    }
  }
  set kinds [expr {$clock eq "clk" ? {register gate sram_clk0 sram_clk1} : {register}}]
  set earliest 1e9
  set earliest_early 1e9
  set latest -1e9
  set early_sink ""
  set late_sink ""
  foreach kind {register gate sram_clk0 sram_clk1 diode odd} {
    set count 0
    set kind_min 1e9
    set kind_max -1e9
    foreach iterm [dict get $sinks $kind] {
      set pin [sta_pin $iterm]
      set name [get_full_name $pin]
      if {$kind eq "diode"} {
        puts $sink_file [format "%-8s %-10s %8s %8s  %s" $clock $kind - - $name]
        incr count
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $early]} {
        lappend failures "$clock $kind $name has no clock arrival ($arrival)"
        continue
      }
      puts $sink_file [format "%-8s %-10s %8.3f %8.3f  %s" $clock $kind $early $arrival $name]
      incr count
      set kind_min [expr {min($kind_min, $arrival)}]
      set kind_max [expr {max($kind_max, $arrival)}]
      if {$kind eq "odd"} {
        lappend failures "$clock odd sink $name"
        continue
      }
      set earliest_early [expr {min($earliest_early, $early)}]
      if {$arrival < $earliest} {
        set earliest $arrival
        set early_sink $name
      }
      if {$arrival > $latest} {
        set latest $arrival
        set late_sink $name
      }
    }
    if {$kind eq "diode"} {
      if {$count > 0} {
        lappend rows [format "%-14s %-8s %-10s %6d %8s %8s %8s" $corner $clock $kind $count - - -]
      }
    } elseif {$count > 0} {
      lappend rows [format "%-14s %-8s %-10s %6d %8.3f %8.3f %8.3f" $corner $clock $kind $count \
        $kind_min $kind_max [expr {$kind_max - $kind_min}]]
    } elseif {$kind in $kinds} {
      lappend failures "$clock has no $kind sink"
      lappend rows [format "%-14s %-8s %-10s %6d %8s %8s %8s" $corner $clock $kind 0 - - -]
    }
  }

  # SRAM CLOCK PINS
  # Both ports of every SRAM are clocked by clk through clock gates, so a clock pin off the
  # tree, or on it without a gate, is a failure even where the other pins of its kind were found.
  if {$clock eq "clk"} {
    foreach iterm [dict get $sinks ungated_sram] {
      lappend failures "[get_full_name [sta_pin $iterm]] is on clk but not behind a clock gate"
    }
    foreach inst [$block getInsts] {
      if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin {clk0 clk1} {
        if {[lsearch -exact [dict get $sinks sram_$pin] [$inst findITerm $pin]] < 0} {
          set net [[$inst findITerm $pin] getNet]
          set source "no net"
          if {$net ne "NULL"} {
            set source "net [$net getName]"
            foreach driver [$net getITerms] {
              if {[$driver isOutputSignal]} {
                append source " from [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
              }
            }
          }
          lappend failures "clk does not reach [$inst getName]/$pin ($source)"
        }
      }
    }
  }

  if {$latest < $earliest} {
    lappend failures "$clock has no sinks"
    continue
  }
  set skew [expr {$latest - $earliest}]
  lappend rows [format "%-14s %-8s %-10s %6s %8.3f %8.3f %8.3f %8.3f  earliest %s, latest %s" $corner $clock all "" \
    $earliest $latest $skew [expr {$latest - $earliest_early}] $early_sink $late_sink]
  if {$clock eq "clk"} {
    if {$latest > $insertion_limit} {
      lappend failures [format "clk insertion delay %.3f ns over %.1f ns at %s" $latest $insertion_limit $late_sink]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "clk skew %.3f ns over %.1f ns, earliest %s, latest %s" $skew $skew_limit \
        $early_sink $late_sink]
    }
  }
}
close $sink_file

# TABLE
set table [open $::env(CHECK_TABLE) w]
foreach row $rows {
  puts $table $row
}
foreach failure $failures {
  puts $table "FAIL $corner: $failure"
}
if {[llength $failures] == 0} {
  puts $table "PASS $corner: clk insertion and skew within limits"
}
close $table
exit [expr {[llength $failures] > 0}]
