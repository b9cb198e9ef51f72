set side $::env(CHECK_SIDE)
set label $::env(CHECK_LABEL)
set work $::env(CHECK_WORK)
file mkdir $work

# INPUTS
if {$side eq "flat"} {
  set inputs [concat $::env(CHECK_LEFS) $::env(CHECK_DEF) $::env(CHECK_LIBS) $::env(CHECK_SPEF) $::env(CHECK_SDC)]
} else {
  set inputs [list $::env(CHECK_MODEL) $::env(CHECK_SDC) $::env(CHECK_FLAT_TABLE)]
}
foreach input $inputs {
  if {![file isfile $input] || [file size $input] == 0} {
    puts "FAIL $label: $input is missing or empty"
    exit 1
  }
}

# The instance derates that the integration notes ask of the top level. The model's clock tree
# paths take neither, so the top takes its insertion delays times the same factors.
set derate_early 0.95
set derate_late 1.05

# PORT GROUPS
# Every port must fall in a group, and every group must match a port.
set groups {smp_in_* cor_out_* pt_in_* pt_out_* cfg_* scan_* clk rst_n}

# EXPECTED FIGURES
# The first pattern that matches a port names the figures that both timings must have. scan_en
# is held by case analysis in both modes, and the resets have no hold check.
set clock_figures {latest_rise earliest_rise latest_fall earliest_fall}
set expected [list \
  scan_en {} \
  clk $clock_figures \
  cfg_clk $clock_figures \
  rst_n {setup} \
  cfg_rst_n {setup} \
  * {setup hold}]

proc expected_figures {port} {
  foreach {pattern figures} $::expected {
    if {[string match $pattern $port]} {
      return $figures
    }
  }
}

# CONSTRAINTS
# Port delays count from the clock port in both timings, because the model has no register pin
# to refer to. The model folds the capture clock's latency into the setup arcs of the resets, so
# their bound is timed with that latency in both. The model's top drops the block's own derates,
# whose cells it does not have.
proc constraints {sdc out model} {
  set file [open $sdc]
  set text [regsub -all {\\\n} [read $file] { }]
  close $file
  set lines {}
  foreach line [split $text \n] {
    regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {[regexp {^set_max_delay .*get_ports} $line]} {
      regsub { -ignore_clock_latency} $line {} line
    }
    if {$model && [regexp {^(current_design|set_timing_derate) } $line]} {
      continue
    }
    lappend lines $line
  }
  set file [open $out w]
  puts $file [join $lines \n]
  close $file
  read_sdc $out
}

# TIMING
if {$side eq "flat"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  constraints $::env(CHECK_SDC) $work/flat.sdc 0
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_MODEL)

  # The top has the model as its only instance, with every pin on a port of the same name.
  set cell [lindex [get_lib_cells */*] 0]
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      set indexes {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> index
        lappend indexes $index
      }
      $members finish
      set range "\[[lindex $indexes 0]:[lindex $indexes end]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set file [open $work/top.v w]
  puts $file "module model_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  [get_name $cell] u_model (\n[join $connections ,\n]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $work/top.v
  link_design model_top

  constraints $::env(CHECK_SDC) $work/model.sdc 1
  set_timing_derate -cell_delay -early $derate_early [get_cells u_model]
  set_timing_derate -cell_delay -late $derate_late [get_cells u_model]
}

# CLOCK INSERTION
# Earliest and latest arrival at the registers of each clock, rise and fall, as the timer's
# latency report gives them; in the model these are its clock tree paths.
proc clock_insertion {} {
  set insertion [dict create]
  foreach clock [get_clocks *] {
    set port [get_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock -include_internal_latency -digits 4
    set report [sta::redirect_string_end]
    set edge ""
    foreach line [split $report \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)} $line -> edge]} {
        continue
      }
      if {$edge ne "" && [regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
        if {$::side eq "model"} {
          set earliest [expr {$earliest * $::derate_early}]
          set latest [expr {$latest * $::derate_late}]
        }
        dict set insertion $port earliest_$edge $earliest
        dict set insertion $port latest_$edge $latest
        set edge ""
      }
    }
    foreach figure $::clock_figures {
      if {![dict exists $insertion $port $figure]} {
        puts "FAIL $::label $port $figure: latency report not parsed"
        exit 1
      }
    }
  }
  return $insertion
}

# Worst slack of the paths from an input or to an output, or none. A path that ends on an
# antenna diode is left out: under a set_max_delay from a port, the timer takes the diode's pin
# for an endpoint, and the model has no such pin.
proc worst_slack {port direction delay} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path_end [find_timing_paths $from_to $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    if {[get_property $endpoint is_port] == 0 && [regexp {__diode_} [get_property [get_cells -of_objects $endpoint] ref_name]]} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# FIGURES
set figures [dict create]
set insertion [clock_insertion]
foreach port [get_ports *] {
  set name [get_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[dict exists $insertion $name]} {
    dict set figures $name [dict get $insertion $name]
    continue
  }
  dict set figures $name [dict create]
  foreach {figure delay} {setup max hold min} {
    set slack [worst_slack $port $direction $delay]
    if {$slack ne ""} {
      dict set figures $name $figure $slack
    }
  }
}

# A port without paths still gets a line, so that the comparison sees it.
set file [open $::env(CHECK_TABLE) w]
foreach name [lsort -dictionary [dict keys $figures]] {
  if {[dict size [dict get $figures $name]] == 0} {
    puts $file "$name none"
  }
  dict for {figure value} [dict get $figures $name] {
    puts $file [format "%s %s %.4f" $name $figure $value]
  }
}
close $file
puts "[dict size $figures] ports timed"
if {$side eq "flat"} {
  exit
}

# COMPARISON
set flat [dict create]
set file [open $::env(CHECK_FLAT_TABLE)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] == 2 && [lindex $line 1] eq "none"} {
    dict set flat [lindex $line 0] [dict create]
  } elseif {[llength $line] == 3 && [string is double -strict [lindex $line 2]]} {
    dict set flat [lindex $line 0] [lindex $line 1] [lindex $line 2]
  } else {
    puts "FAIL $label: flat table line not parsed: $line"
    exit 1
  }
}
close $file

set tolerance $::env(CHECK_TOLERANCE_PS)
set failures 0
proc fail {message} {
  puts "FAIL $::label $message"
  incr ::failures
}

foreach name [lsort -dictionary [dict keys $flat]] {
  if {![dict exists $figures $name]} {
    fail "$name: no pin in the model"
  }
}

set largest [dict create]
set worst ""
foreach group $groups {
  set members [lsort -dictionary [lsearch -all -inline [dict keys $flat] $group]]
  if {[llength $members] == 0} {
    fail "$group: the group matches no port"
  }
  dict set largest $group ports [llength $members]
}

foreach name [lsort -dictionary [dict keys $figures]] {
  set group ""
  foreach pattern $groups {
    if {[string match $pattern $name]} {
      set group $pattern
      break
    }
  }
  if {$group eq ""} {
    fail "$name: the port is in no group"
    continue
  }
  if {![dict exists $flat $name]} {
    fail "$name: no such port in flat timing"
    continue
  }
  set wanted [expected_figures $name]
  set model_figures [dict get $figures $name]
  set flat_figures [dict get $flat $name]
  foreach figure [lsort -unique [concat $wanted [dict keys $model_figures] [dict keys $flat_figures]]] {
    set in_model [dict exists $model_figures $figure]
    set in_flat [dict exists $flat_figures $figure]
    if {$figure ni $wanted} {
      fail "$name $figure: a path where none is expected (flat [expr {$in_flat ? "has" : "has not"}], model [expr {$in_model ? "has" : "has not"}])"
      continue
    }
    if {!$in_flat} {
      fail "$name $figure: no path in flat timing"
      continue
    }
    if {!$in_model} {
      fail "$name $figure: no path in the model"
      continue
    }
    set model_value [dict get $model_figures $figure]
    set flat_value [dict get $flat_figures $figure]
    set difference [expr {($model_value - $flat_value) * 1000.0}]
    if {abs($difference) > $tolerance} {
      fail [format "%s %s: model %.4f ns, flat %.4f ns, difference %+.1f ps over %s ps" \
        $name $figure $model_value $flat_value $difference $tolerance]
    }
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference "$name $figure"]
    }
    set kind [expr {[string match *_* $figure] ? "insertion" : $figure}]
    if {![dict exists $largest $group $kind] || abs($difference) > abs([lindex [dict get $largest $group $kind] 0])} {
      dict set largest $group $kind [list $difference "$name $figure"]
    }
  }
}

# LARGEST DIFFERENCES
# One line a group: model minus flat in ps, and where.
foreach group $groups {
  set line [format "GROUP %s %-9s %4d ports" $label $group [dict get $largest $group ports]]
  foreach kind {setup hold insertion} {
    if {[dict exists $largest $group $kind]} {
      lassign [dict get $largest $group $kind] difference where
      append line [format "  %s %+.1f ps (%s)" $kind $difference [lindex $where 0]]
    }
  }
  puts $line
}

if {$worst eq ""} {
  puts "FAIL $label: no figure was compared"
  incr failures
}
if {$failures > 0} {
  puts "FAIL $label: $failures figures over $tolerance ps or missing"
  exit 1
}
puts [format "PASS %s: %d ports within %s ps of flat timing, largest %+.1f ps (%s)" \
  $label [dict size $figures] $tolerance {*}$worst]
