# TARGETS
set utilization_target 45.0
# The core is sized on the synthesized netlist, and the scan flops swapped in at the
# floorplan add about 0.7 points before placement starts.
set utilization_tolerance 1.0
set aspect_target 1.6
set aspect_tolerance 0.01
set core_keepout 10.0
set history_channel 80.0
set history_east_gap 300.0
set channel_limit 150.0
set chain_count 16
set chain_limit 600
set signal_layers {met1 met2 met3 met4}

# INPUTS
foreach name {FLOORPLAN_DEF FLOORPLAN_START_DEF FLOORPLAN_LEFS FLOORPLAN_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL inputs: $name is not set"
    exit 1
  }
}
set def $::env(FLOORPLAN_DEF)
set start_def $::env(FLOORPLAN_START_DEF)
set config $::env(FLOORPLAN_CONFIG)
foreach path [concat $def $start_def $config $::env(FLOORPLAN_LEFS) [expr {[info exists ::env(FLOORPLAN_PENDING)] ? $::env(FLOORPLAN_PENDING) : ""}]] {
  if {![file readable $path]} {
    puts "FAIL inputs: cannot read $path"
    exit 1
  }
}

# OPEN ITEMS
# A row 'check_floorplan/ITEM reason' in the pending list marks a known miss: it is printed as
# open and does not fail the run, and a row whose item passes fails it.
set pending {}
if {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) ne ""} {
  set handle [open $::env(FLOORPLAN_PENDING)]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check_floorplan/(\S+)\s+(.*)$} $line -> item reason]} {
      dict set pending $item $reason
    }
  }
  close $handle
}

set failures 0
set open 0
proc result {name ok text} {
  global failures open pending
  if {[dict exists $pending $name]} {
    if {$ok} {
      puts "FAIL $name: $text; nothing fails under the pending row check_floorplan/$name, so the row must go"
      incr failures
    } else {
      puts "OPEN $name: $text \[pending: [dict get $pending $name]\]"
      incr open
    }
    dict unset pending $name
  } elseif {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

proc some {items} {
  if {![llength $items]} {
    return none
  }
  set shown [lrange $items 0 4]
  if {[llength $items] > 5} {
    lappend shown "and [expr {[llength $items] - 5}] more"
  }
  join $shown ", "
}

# FLOW SETTINGS
# Reads 'export NAME = VALUE' from the flow configuration and the files it includes, a
# grade's configuration the base's among them.
proc read_settings {path} {
  set settings {}
  set folder [file dirname $path]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    } elseif {[regexp {^\s*-?include\s+\$\((?:FLOW_DIR|GRADE_DIR)\)/(\S+)} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join $folder $included]]]
    }
  }
  close $handle
  return $settings
}

set settings [read_settings $config]
foreach {name wanted} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result "settings/$name" [expr {$value eq $wanted}] "$name is $value, the target $wanted"
}
foreach name {IO_PLACER_H IO_PLACER_V} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  result "settings/$name" [expr {$value in $signal_layers}] "$name is $value, within met1 to met4"
}

# DESIGN
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL inputs: $def holds no design"
  exit 1
}
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# OUTLINE
set width [expr {$die_x2 - $die_x1}]
set height [expr {$die_y2 - $die_y1}]
set aspect [expr {$width / $height}]
result outline/aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] \
  "die [format %.2f $width] by [format %.2f $height] um, [format %.3f $aspect]:1 against $aspect_target:1 within [expr {$aspect_tolerance * 100}]%"
result outline/long_side [expr {$width > $height}] "the long side runs west to east"

# UTILIZATION
# Cells and macros over the core at the floorplan, read from the components of its DEF.
# Taps, fill and decaps are left out.
proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc is_physical {master} {
  expr {[$master getType] ne "CORE" || [regexp {__(decap|fill|tap)} [$master getName]]}
}

set cell_area 0.0
set macro_area 0.0
set unknown {}
set handle [open $start_def]
set in_components 0
set start_units 0
set start_die {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
    set start_units $units
  } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
    set start_die [list $x1 $y1 $x2 $y2]
  } elseif {[regexp {^\s*COMPONENTS\s} $line]} {
    set in_components 1
  } elseif {[regexp {^\s*END\s+COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      lappend unknown $master_name
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![is_physical $master]} {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
}
close $handle
set same_die [expr {$start_units > 0 && [llength $start_die] == 4}]
if {$same_die} {
  foreach value $start_die placed [list $die_x1 $die_y1 $die_x2 $die_y2] {
    if {abs($value / double($start_units) - $placed) > 0.01} {
      set same_die 0
    }
  }
}
result outline/unchanged $same_die "the die of $start_def is the placed one"
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {![llength $unknown] && $macro_area > 0 && abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  "[format %.2f $utilization]% of the core at the floorplan ([format %.0f $cell_area] um2 of cells and [format %.0f $macro_area] um2 of macros), target $utilization_target% within $utilization_tolerance points; masters without a LEF: [some [lsort -unique $unknown]]"

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

# MACROS
# T0 to T3 form the north row in N, T4 to T7 the south row in FS, and the history SRAM is FS.
# No macro is flipped east to west or rotated.
set tables {}
set history {}
foreach inst $srams {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_table(\d+)} [$inst getName] -> index]} {
    dict set tables $index $inst
  } elseif {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend history $inst
  }
}
result macros/count [expr {[dict size $tables] == 8 && [llength $history] == 1 && [llength $srams] == 9}] \
  "[dict size $tables] table SRAMs, [llength $history] history SRAM, [llength $srams] macros in all"
if {[dict size $tables] != 8 || [llength $history] != 1} {
  puts "FAIL floorplan: the macro checks need 8 tables and 1 history SRAM"
  exit 1
}
set history [lindex $history 0]

set wrong {}
dict for {index inst} $tables {
  set wanted [expr {$index < 4 ? "R0" : "MX"}]
  if {[$inst getOrient] ne $wanted} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
if {[$history getOrient] ne "MX"} {
  lappend wrong "[$history getName] [$history getOrient]"
}
result macros/orientation [expr {![llength $wrong]}] "macros not in N (north row) or FS (south row, history): [some $wrong]"

set die_middle [expr {($die_y1 + $die_y2) / 2.0}]
set misplaced {}
foreach row {{0 1 2 3} {4 5 6 7}} side {north south} {
  set west_edge -1e9
  foreach index $row {
    lassign [box_um [[dict get $tables $index] getBBox]] x1 y1 x2 y2
    set north [expr {$y1 > $die_middle}]
    if {$north != ($side eq "north") || $x1 <= $west_edge} {
      lappend misplaced "T$index"
    }
    set west_edge $x1
  }
}
result macros/rows [expr {![llength $misplaced]}] "tables out of their row or out of west-to-east order: [some $misplaced]"

set close {}
foreach inst $srams {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set gap [tcl::mathfunc::min [expr {$x1 - $core_x1}] [expr {$y1 - $core_y1}] [expr {$core_x2 - $x2}] [expr {$core_y2 - $y2}]]
  if {$gap < $core_keepout} {
    lappend close "[$inst getName] [format %.1f $gap] um"
  }
}
result macros/core_keepout [expr {![llength $close]}] "macros nearer than $core_keepout um to the core edge: [some $close]"

set south_top -1e9
set north_bottom 1e9
foreach index {0 1 2 3} {
  set north_bottom [expr {min($north_bottom, [um [[[dict get $tables $index] getBBox] yMin]])}]
}
foreach index {4 5 6 7} {
  set south_top [expr {max($south_top, [um [[[dict get $tables $index] getBBox] yMax]])}]
}
lassign [box_um [$history getBBox]] history_x1 history_y1 history_x2 history_y2
set below [expr {$history_y1 - $south_top}]
set east [expr {$die_x2 - $history_x2}]
result macros/history [expr {$below >= $history_channel && $east >= $history_east_gap && $history_y2 < $north_bottom}] \
  "history SRAM [format %.1f $below] um above the south row (at least $history_channel) and [format %.1f $east] um from the east edge (at least $history_east_gap), in the middle band"

# CHANNELS
# Between neighbours of a row, and between the history SRAM and the tables below it. Only
# taps, the buffers and inverters that repair puts there and the tie cells of the SRAMs'
# unused pins are allowed in them.
set buffer_pattern {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$}
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign [box_um [[dict get $tables $west] getBBox]] - wy1 wx2 wy2
    lassign [box_um [[dict get $tables $east] getBBox]] ex1 ey1 - ey2
    lappend channels "T$west-T$east" [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
  }
}
foreach index {4 5 6 7} {
  lassign [box_um [[dict get $tables $index] getBBox]] x1 - x2 y2
  if {$x2 > $history_x1 && $x1 < $history_x2 && $history_y1 - $y2 <= $channel_limit} {
    lappend channels "T$index-history" [list [expr {max($x1, $history_x1)}] $y2 [expr {min($x2, $history_x2)}] $history_y1]
  }
}

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {[is_physical $master] || [regexp $buffer_pattern [$master getName]] || [regexp {__conb_} [$master getName]]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach {name channel} $channels {
    if {[overlaps $box $channel]} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
result channels [expr {![llength $intruders]}] "logic cells in [expr {[llength $channels] / 2}] macro channels: [some $intruders]"

# PINS
# Each interface on its edge: west and east within the middle band between the table rows,
# the pass-through output on the east edge of the north-east region above the band, south
# within the channel between T5 and T6. The late change takes the pass-through output to the
# north edge above the north-east region, east of T3.
set pass_through_edge [expr {[info exists ::env(FLOORPLAN_PASS_THROUGH_EDGE)] ? $::env(FLOORPLAN_PASS_THROUGH_EDGE) : "east"}]
if {$pass_through_edge ni {east north}} {
  puts "FAIL inputs: pass-through edge '$pass_through_edge' is neither east nor north"
  exit 1
}
set north_east_west [um [[[dict get $tables 3] getBBox] xMax]]
set channel_west [um [[[dict get $tables 5] getBBox] xMax]]
set channel_east [um [[[dict get $tables 6] getBBox] xMin]]
set sides {
  {smp_in_* pt_in_* scan_in*} west
  {cor_out_* scan_out*} east
  {pt_out_*} north-east
  {cfg_* clk rst_n cfg_clk cfg_rst_n scan_en} south
}

proc pin_side {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set layer [[$box getTechLayer] getName]
      set side [expr {$x1 <= $die_x1 ? "west" : $x2 >= $die_x2 ? "east" : $y1 <= $die_y1 ? "south" : $y2 >= $die_y2 ? "north" : "inside"}]
      lappend found [list $side [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $layer]
    }
  }
  return $found
}

set placed {}
set layers {}
set seen 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {patterns side} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set shapes [pin_side $bterm]
  incr seen
  if {$wanted eq "" || ![llength $shapes]} {
    lappend placed "$name [expr {$wanted eq {} ? {in no interface} : {not placed}}]"
    continue
  }
  foreach shape $shapes {
    lassign $shape side x y layer
    if {$layer ni $signal_layers} {
      lappend layers "$name on $layer"
    }
    if {$wanted eq "north-east"} {
      if {$side ne $pass_through_edge} {
        lappend placed "$name on the $side edge"
      } elseif {$side eq "east" && $y < $north_bottom} {
        lappend placed "$name below the north-east region"
      } elseif {$side eq "north" && $x < $north_east_west} {
        lappend placed "$name west of the north-east region"
      }
    } elseif {$side ne $wanted} {
      lappend placed "$name on the $side edge"
    } elseif {$side in {west east} && ($y < $south_top || $y > $north_bottom)} {
      lappend placed "$name outside the middle band"
    } elseif {$side eq "south" && ($x < $channel_west || $x > $channel_east)} {
      lappend placed "$name outside the T5-T6 channel"
    }
  }
}
result pins/sides [expr {$seen > 0 && ![llength $placed]}] "$seen signal pins, misplaced: [some $placed]"
result pins/layers [expr {$seen > 0 && ![llength $layers]}] "pins above met4 or below met1: [some $layers]"

# On the north edge the pass-through bus must run in bit order from west to east. The base
# revision's east-edge pins follow the pin placer's order, for which the specification gives
# no rule.
if {$pass_through_edge eq "north"} {
  set order {}
  for {set bit 0} {$bit < 128} {incr bit} {
    set bterm [$block findBTerm "pt_out_data\[$bit\]"]
    if {$bterm eq "NULL" || ![llength [pin_side $bterm]]} {
      lappend order "pt_out_data\[$bit\] missing"
      continue
    }
    set x [lindex [pin_side $bterm] 0 1]
    if {$bit > 0 && $x <= $previous} {
      lappend order "pt_out_data\[$bit\] out of order"
    }
    set previous $x
  }
  result pins/pass_through_order [expr {![llength $order]}] "pass-through bits out of west-to-east order: [some $order]"
}

# SCAN CHAINS
# Each chain runs from scan_in[N] to scan_out[N] through SCD pins, across buffers that
# repair may add. Every flop but the synchronizer stages must be on exactly one chain, and
# the chain's flops on one clock, with chain 15 on cfg_clk.
proc is_buffer {inst} {
  regexp $::buffer_pattern [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  regexp {__s(e)?df} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# The SCD pins and output ports that a net reaches through buffers.
proc scan_sinks {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set input [expr {[regexp {lclkp} $master] ? "CLK" : [is_buffer $inst] ? "A" : ""}]
      if {$input ne "" && [$inst findITerm $input] ne "NULL"} {
        set next [[$inst findITerm $input] getNet]
      }
    }
    set net $next
  }
  return "unknown"
}

set on_chain {}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set flops {}
  set end ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net]
    set next [lsearch -all -inline -index 0 $sinks flop]
    set ports [lsearch -all -inline -index 0 $sinks port]
    if {[llength $next] == 0} {
      set end [expr {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0 ? "scan_out\[$chain\]" : [lindex $ports 0 1]}]
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain branches after [llength $flops] flops"
      break
    }
    set flop [lindex $next 0 1]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend chain_faults "chain $chain meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $chain
    lappend flops $flop
    set q [$flop findITerm Q]
    set net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end' after [llength $flops] flops"
  }
  if {[llength $flops] == 0 || [llength $flops] > $chain_limit} {
    lappend chain_faults "chain $chain has [llength $flops] flops"
  }
  set clocks [lsort -unique [lmap flop $flops {clock_source [[$flop findITerm CLK] getNet]}]]
  set wanted [expr {$chain == $chain_count - 1 ? "cfg_clk" : "clk"}]
  if {$clocks ne [list $wanted]} {
    lappend chain_faults "chain $chain is clocked by [join $clocks {, }], not $wanted alone"
  }
  lappend lengths [llength $flops]
}
result scan/chains [expr {![llength $chain_faults]}] \
  "$chain_count chains of at most $chain_limit flops, lengths [join $lengths { }]; faults: [some $chain_faults]"

set loose {}
set plain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend loose [$inst getName]
    }
  } elseif {[regexp {__e?df} [[$inst getMaster] getName]] && ![regexp {_sync[./]} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result scan/coverage [expr {![llength $loose] && ![llength $plain]}] \
  "[dict size $on_chain] flops on chains; scan flops on no chain: [some $loose]; plain flops outside the synchronizers: [some $plain]"

# VERDICT
dict for {item reason} $pending {
  puts "FAIL check_floorplan/$item: the pending row names no item of this check"
  incr failures
}
if {$failures} {
  puts "FLOORPLAN FAIL: $failures checks failed on $def"
  exit 1
}
if {$open} {
  puts "FLOORPLAN OPEN: $open checks are pending on $def"
  exit 0
}
puts "FLOORPLAN PASS: $def"
exit 0
