proc env_value {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "m1: $name is not set"
  }
  return $::env($name)
}

# LAYOUT
read_db [env_value M1_DB_IN]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open [env_value M1_REPORT] w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 941 $text
}
set points [lindex [read [open [env_value M1_POINTS]]] 0]

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc plain {name} {
  string map {\\ ""} $name
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "m1: no net $name"
  }
  return $net
}

# The instance whose name, without escapes, matches the pattern; exactly one must.
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "m1: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] - x y
  list $x $y
}

proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] px py
    incr x $px
    incr y $py
    incr count
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

# BASE STATE
# Every cell's master and place, so that the patch can be shown to change none of them.
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARE POOL
# M1_PASS_OVER names spares that an earlier try of the patch could not use: a pin that the
# base's wiring left without an access point, or a pin that shorts with an abutting spare's.
# The make rule tries again without them.
set pass_over {}
if {[info exists ::env(M1_PASS_OVER)]} {
  set pass_over [string trim $::env(M1_PASS_OVER)]
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]] &&
      [lsearch -exact $pass_over [$inst getName]] < 0} {
    lappend spares $inst
  }
}
foreach name $pass_over {
  note "passed over: $name, named by an earlier try of the patch"
}
set used {}
set changed_nets [dict create]

proc mark {net} {
  dict set ::changed_nets [$net getName] $net
}

# The unused spare of a master nearest to a point or, given a second point, with the least
# sum of twice its distance to the first (the driver of a net that it cuts, often a small
# gate) and its distance to the second (the net's readers, which a spare buffer can reach).
proc take_spare {cell x y purpose {x2 ""} {y2 ""}} {
  set best ""
  set best_distance 1e18
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$cell" || [lsearch -exact $::used $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$x2 ne ""} {
      set distance [expr {2 * $distance + abs($cx - $x2) + abs($cy - $y2)}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "m1: no spare $cell left for $purpose"
  }
  lappend ::used $best
  $best setDoNotTouch 0
  lappend ::uses [list $best $purpose]
  return $best
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driver and readers of a net, by place.
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_xy $iterm]
    }
  }
  error "m1: [$net getName] has no driver"
}

proc readers_xy {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [pin_xy $iterm] px py
      incr x $px
      incr y $py
      incr count
    }
  }
  list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]
}

# A spare input leaves its tie net and joins the given net.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  mark $net
  return $net
}

# The readers of a net move to the output of the gate put in front of them.
proc move_readers {net gate_inst output_net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq $gate_inst} {
      continue
    }
    $iterm disconnect
    $iterm connect $output_net
  }
  foreach bterm [$net getBTerms] {
    error "m1: [$net getName] drives port [$bterm getName]"
  }
  mark $net
  mark $output_net
}

set uses {}

# SOURCES IN THE BASE
set control_gate [find_inst u_cfg_engine.u_control_gate.u_cell]
set control_enable [[$control_gate findITerm GATE] getNet]
set data_bit [[[find_inst {u_cfg_engine.request_data\[1\]$*}] findITerm Q] getNet]
set response_bit [[[find_inst {u_resp_fifo.storage\[0\]\[1\]$*}] findITerm D] getNet]
# The register read select and the CONTROL address decode come in both polarities. The read
# gate takes the polarity whose weaker driver is the stronger: an AND2 of the true nets, or a
# NOR2 of the inverted ones. A nor3_1 that drove the decode reached 0.87 ns of slew at ss with
# the read gate's 38 um of new wire, where the inverter behind it drove the wire within limits.
proc drive_of {match} {
  if {[regexp {_(\d+)$} [dict get $match driver] - strength]} {
    return $strength
  }
  return 0
}
proc strongest {matches polarity} {
  set best ""
  foreach match $matches {
    if {[dict get $match polarity] eq $polarity && ($best eq "" || [drive_of $match] > [drive_of $best])} {
      set best $match
    }
  }
  return $best
}
# Of the read select's nets of a polarity, the nearest to the decode's driver whose driver has
# a drive of 2 or more serves, else the strongest.
proc nearest_strong {matches polarity x y} {
  set best ""
  set best_distance 1e18
  foreach match $matches {
    if {[dict get $match polarity] ne $polarity || [drive_of $match] < 2} {
      continue
    }
    lassign [driver_xy [find_net [dict get $match net]]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $match
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best [strongest $matches $polarity]
  }
  return $best
}
set sources {}
foreach polarity {true inverted} {
  set control [strongest [dict get $points select_control matches] $polarity]
  set select ""
  if {$control ne ""} {
    lassign [driver_xy [find_net [dict get $control net]]] cx cy
    set select [nearest_strong [dict get $points read_select matches] $polarity $cx $cy]
  }
  if {$select ne "" && $control ne ""} {
    dict set sources $polarity [list [find_net [dict get $select net]] [find_net [dict get $control net]] \
      [expr {min([drive_of $select], [drive_of $control])}]]
  }
}
# Where synthesis folded the decode of address 0x01 into the read multiplexer, so that no net
# carries it, two spare gates make it from the nets that do: bits 7 to 4 all zero (inverted),
# bit 3, and bits 2 to 0 equal to 1.
if {[dict size $sources] == 0} {
  # NOR2 of bits 7 to 4 not all zero and bit 3, or, where only the true form of the first
  # part has a net, AND2 of it and bit 3 inverted.
  set upper [strongest [dict get $points select_upper matches] inverted]
  set bit3 [strongest [dict get $points address_bit3 matches] true]
  set group_cell nor2_1
  if {$upper eq "" || $bit3 eq ""} {
    set upper [strongest [dict get $points select_upper matches] true]
    set bit3 [strongest [dict get $points address_bit3 matches] inverted]
    set group_cell and2_1
  }
  set low [strongest [dict get $points select_low matches] true]
  set select [strongest [dict get $points read_select matches] true]
  if {$upper eq "" || $bit3 eq "" || $low eq "" || $select eq ""} {
    error "m1: no net for the register read select or the CONTROL address, nor for the parts of the address decode"
  }
  set low_net [find_net [dict get $low net]]
  lassign [driver_xy $low_net] lx ly
  set group_gate [take_spare $group_cell $lx $ly "CONTROL address bits 7 to 3"]
  lassign [inst_xy $group_gate] gx gy
  set decode_gate [take_spare and2_1 $gx $gy "CONTROL address decode"]
  set group_net [new_net m1_control_group]
  set decode_net [new_net m1_control_decode]
  join_pin $group_gate A [find_net [dict get $upper net]]
  join_pin $group_gate B [find_net [dict get $bit3 net]]
  [$group_gate findITerm [expr {$group_cell eq "and2_1" ? "X" : "Y"}]] connect $group_net
  join_pin $decode_gate A $group_net
  join_pin $decode_gate B $low_net
  [$decode_gate findITerm X] connect $decode_net
  dict set sources true [list [find_net [dict get $select net]] $decode_net [drive_of $select]]
  note "CONTROL address decode: [$group_gate getName] and [$decode_gate getName] from [dict get $upper net], [dict get $bit3 net] and [dict get $low net]"
}
set read_polarity true
if {![dict exists $sources true] ||
    ([dict exists $sources inverted] && [lindex [dict get $sources inverted] 2] > [lindex [dict get $sources true] 2])} {
  set read_polarity inverted
}
lassign [dict get $sources $read_polarity] read_select select_control
note "read select: [$read_select getName] and [$select_control getName], [expr {$read_polarity eq "true" ? "true, AND2" : "inverted, NOR2"}]"

# BANDWIDTH CONDITIONS
# A true condition is ANDed with the inverted bit, an inverted one ORed with the bit. Each gate
# is the spare nearest the condition's driver, its readers weighed half.
set ands {}
set ors {}
set gates 0
dict for {channel cut} [dict get $points cuts] {
  set index 0
  foreach point $cut {
    set net [find_net [dict get $point net]]
    lassign [driver_xy $net] dx dy
    lassign [readers_xy $net] rx ry
    if {[dict get $point polarity] eq "true"} {
      set gate [take_spare and2_1 $dx $dy "channel $channel [dict get $point label]" $rx $ry]
      lappend ands $gate
    } else {
      set gate [take_spare or2_1 $dx $dy "channel $channel [dict get $point label] (inverted)" $rx $ry]
      lappend ors $gate
    }
    set output [new_net m1_gated_${channel}_$index]
    [$gate findITerm X] connect $output
    move_readers $net $gate $output
    join_pin $gate A $net
    incr gates
    incr index
  }
}

proc centroid_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [inst_xy $inst] ix iy
    incr x $ix
    incr y $iy
  }
  list [expr {$x / max([llength $insts], 1)}] [expr {$y / max([llength $insts], 1)}]
}

# HOLD REGISTER
# A spare scan flop holds the bit. It stays on its clk leaf and in its chain, so its next state
# is a mux: the CONTROL write enable (which is also high in reset) loads request data bit 1
# masked by the reset. The mux stands by the write enable's small driver and the mask gate by
# the request data register, whose output can take little more wire.
lassign [driver_xy $control_enable] enable_x enable_y
set mux [take_spare mux2_1 $enable_x $enable_y "BW_HOLD next state"]
lassign [inst_xy $mux] mux_x mux_y
set flop [take_spare sdfxtp_1 $mux_x $mux_y "BW_HOLD register"]
set hold [[$flop findITerm Q] getNet]
lassign [pin_xy [$flop findITerm D]] flop_x flop_y
mark $hold

lassign [driver_xy $data_bit] data_x data_y
set reset_net ""
set reset_distance 1e18
foreach match [dict get $points rst_n matches] {
  if {[dict get $match polarity] ne "true"} {
    continue
  }
  set net [find_net [dict get $match net]]
  lassign [net_centre $net] nx ny
  set distance [expr {abs($nx - $data_x) + abs($ny - $data_y)}]
  if {$distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}

set masked [take_spare and2_1 $data_x $data_y "write data bit 1 masked by reset"]
set next_net [new_net m1_hold_next]
set masked_net [new_net m1_hold_data]
join_pin $masked A $data_bit
join_pin $masked B $reset_net
[$masked findITerm X] connect $masked_net
join_pin $mux A0 $hold
join_pin $mux A1 $masked_net
join_pin $mux S $control_enable
[$mux findITerm X] connect $next_net
join_pin $flop D $next_net

# The flop's output feeds its mux and a buffer beside it, which carries the bit to the gates.
set hold_buffer [take_spare buf_4 $flop_x $flop_y "BW_HOLD buffer"]
set hold_far [new_net m1_hold]
join_pin $hold_buffer A $hold
[$hold_buffer findITerm X] connect $hold_far
lassign [centroid_of $ands] ands_x ands_y
set hold_inverter [take_spare inv_1 $ands_x $ands_y "BW_HOLD inverted"]
set hold_n [new_net m1_hold_n]
join_pin $hold_inverter A $hold_far
[$hold_inverter findITerm Y] connect $hold_n
foreach gate $ands {
  join_pin $gate B $hold_n
}
foreach gate $ors {
  join_pin $gate B $hold_far
}

# READ VALUE
# The response word's bit 1 gains the bit when CONTROL is read. The select gate stands by the
# address decode's small driver, the merge gate by the response bit's readers.
lassign [driver_xy $select_control] sx sy
lassign [readers_xy $response_bit] rx ry
set read_gate [take_spare [expr {$read_polarity eq "true" ? "and2_1" : "nor2_1"}] $sx $sy "CONTROL read select"]
lassign [inst_xy $read_gate] gx gy
set hold_gate [take_spare and2_1 $gx $gy "BW_HOLD read value"]
set merge_gate [take_spare or2_1 $rx $ry "response bit 1"]
set read_control [new_net m1_read_control]
set read_hold [new_net m1_read_hold]
set response_new [new_net m1_response_bit1]
[$merge_gate findITerm X] connect $response_new
move_readers $response_bit $merge_gate $response_new
join_pin $read_gate A $read_select
join_pin $read_gate B $select_control
[$read_gate findITerm [expr {$read_polarity eq "true" ? "X" : "Y"}]] connect $read_control
join_pin $hold_gate A $read_control
join_pin $hold_gate B $hold_far
[$hold_gate findITerm X] connect $read_hold
join_pin $merge_gate A $response_bit
join_pin $merge_gate B $read_hold

# Half the perimeter of the box around a net's pins.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] px py
    lappend xs $px
    lappend ys $py
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# LONG NETS
# A spare gate drives its readers alone only where they are few and near: a new net driven by
# a spare gate with more than four readers, more than one spread over half the reach, or a
# reader beyond the reach or with the large input of a drive of 6 or more gets the nearest
# spare buffer of drive 4 within 1.5 times the reach in front of them. A net of the base, whose driver is
# often a small gate, that must reach a spare beyond the base reach gets a spare buffer by its
# driver for the new readers, where there is one within half the reach and half the way to the
# spare. The flop's own output, which also feeds the next flop of its scan chain, is left as it
# is. The inverted bit, with a reader at every AND gate, goes first, then the nets with most
# pins.
set reach [expr {$::env(M1_DRIVER_REACH) * $dbu}]
set base_reach [expr {$::env(M1_BASE_REACH) * $dbu}]
set buffered 0
set order [list $hold_n]
foreach net [lsort -command {apply {{a b} {expr {[llength [$b getITerms]] - [llength [$a getITerms]]}}}} [dict values $changed_nets]] {
  if {$net ne $hold_n} {
    lappend order $net
  }
}
foreach net $order {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match *buf_4 [[[$driver getInst] getMaster] getName]] ||
      [string match *conb* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set spare_driver [expr {[lsearch -exact $used [$driver getInst]] >= 0}]
  lassign [pin_xy $driver] dx dy
  set readers {}
  set far {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend readers $iterm
    lassign [pin_xy $iterm] px py
    set distance [expr {abs($px - $dx) + abs($py - $dy)}]
    set large [regexp {_(6|8|12|16)$} [[[$iterm getInst] getMaster] getName]]
    if {$distance > ($spare_driver ? $reach : $base_reach) || ($spare_driver && $large)} {
      lappend far $iterm
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  if {[$driver getInst] eq $flop} {
    set moved {}
  } elseif {$spare_driver && ([llength $readers] > 4 || [llength $far] > 0 || ([llength $readers] > 1 && [net_span $net] > $reach / 2))} {
    set moved $readers
  } elseif {!$spare_driver} {
    set moved [lmap iterm $far {expr {[lsearch -exact $used [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  } else {
    set moved {}
  }
  if {[llength $moved] == 0} {
    continue
  }
  # More than six readers of a spare gate are split by height between two buffers. Each
  # buffer stands by the gate, leaning toward the readers that it drives (twice the distance
  # to the gate weighed against the distance to their centre): an inv_1 that drove two
  # buffers by their readers, 146 and 162 um away, reached 0.91 ns of slew at ss.
  if {$spare_driver && [llength $moved] > 6} {
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}}}} $moved]
    set half [expr {[llength $sorted] / 2}]
    set part 0
    foreach readers_part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
      set px 0
      set py 0
      foreach iterm $readers_part {
        lassign [pin_xy $iterm] ix iy
        incr px $ix
        incr py $iy
      }
      set px [expr {$px / [llength $readers_part]}]
      set py [expr {$py / [llength $readers_part]}]
      set buffer [take_spare buf_4 $dx $dy "buffer of [$net getName], part $part" $px $py]
      set far_net [new_net [$net getName]_far$part]
      join_pin $buffer A $net
      [$buffer findITerm X] connect $far_net
      foreach iterm $readers_part {
        $iterm disconnect
        $iterm connect $far_net
      }
      incr buffered
      incr part
    }
    continue
  }
  set buffer [take_spare buf_4 $dx $dy "buffer of [$net getName]"]
  lassign [inst_xy $buffer] bx by
  set limit [expr {$spare_driver ? 1.5 * $reach : min($reach / 2, $farthest / 2)}]
  if {abs($bx - $dx) + abs($by - $dy) > $limit} {
    set ::used [lrange $::used 0 end-1]
    set ::uses [lrange $::uses 0 end-1]
    $buffer setDoNotTouch 1
    note "no spare buffer near the driver of [$net getName]; its readers hang on it directly"
    continue
  }
  set far_net [new_net [$net getName]_far]
  join_pin $buffer A $net
  [$buffer findITerm X] connect $far_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $far_net
  }
  incr buffered
}
note "nets buffered: $buffered"

# REPEATERS
# A configuration whose patch spans the die sets M1_CHAIN_LENGTH. A changed net whose new
# readers stand farther than that from its driver then gets a spare buffer nearest the middle
# of the way to them, within three quarters of the way from either end, which takes over
# those readers, and the new net is judged again. A
# net of the base keeps its own readers.
if {[info exists ::env(M1_CHAIN_LENGTH)] && $::env(M1_CHAIN_LENGTH) ne ""} {
  set chain_length [expr {$::env(M1_CHAIN_LENGTH) * $dbu}]
  set repeaters 0
  set ::repeater_index 0
  set pending [lsort [dict keys $changed_nets]]
  while {[llength $pending] > 0} {
    set net [dict get $changed_nets [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [$driver getInst] eq $flop || [llength [$net getBTerms]] > 0 ||
        [string match *conb* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set spare_driver [expr {[lsearch -exact $used [$driver getInst]] >= 0}]
    lassign [pin_xy $driver] dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || (!$spare_driver && [lsearch -exact $used [$iterm getInst]] < 0)} {
        continue
      }
      lassign [pin_xy $iterm] px py
      if {abs($px - $dx) + abs($py - $dy) > $chain_length} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    # Far readers that no spare buffer halfway serves as one group are split in two along
    # their wider spread, and each half is tried again.
    set groups [list $far]
    while {[llength $groups] > 0} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      set fx 0
      set fy 0
      foreach iterm $group {
        lassign [pin_xy $iterm] px py
        incr fx $px
        incr fy $py
      }
      set fx [expr {$fx / [llength $group]}]
      set fy [expr {$fy / [llength $group]}]
      set span [expr {abs($fx - $dx) + abs($fy - $dy)}]
      set repeater [take_spare buf_4 [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}] "repeater of [$net getName]"]
      lassign [inst_xy $repeater] rx ry
      if {abs($fx - $rx) + abs($fy - $ry) > 0.75 * $span || abs($dx - $rx) + abs($dy - $ry) > 0.75 * $span} {
        set ::used [lrange $::used 0 end-1]
        set ::uses [lrange $::uses 0 end-1]
        $repeater setDoNotTouch 1
        if {[llength $group] < 2} {
          note "no spare buffer on the way from the driver of [$net getName] to its far reader"
          continue
        }
        set xs [lmap iterm $group {lindex [pin_xy $iterm] 0}]
        set ys [lmap iterm $group {lindex [pin_xy $iterm] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
          expr {[lindex [pin_xy $a] $axis] - [lindex [pin_xy $b] $axis]}}} $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        note "far readers of [$net getName] split in two for their repeaters"
        continue
      }
      set next [new_net [$net getName]_rep[incr ::repeater_index]]
      join_pin $repeater A $net
      [$repeater findITerm X] connect $next
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $next
      }
      incr repeaters
      lappend pending [$next getName]
      # A repeater farther than the chain length from the driver is itself a far reader, and
      # the net is judged again: a buf_4 that drove 776 um to a repeater by the far readers,
      # with no spare buffer nearer the middle, reached 0.78 ns of slew at ss.
      if {abs($rx - $dx) + abs($ry - $dy) > $chain_length && [lsearch -exact $pending [$net getName]] < 0} {
        lappend pending [$net getName]
      }
    }
  }
  note "repeaters: $repeaters"
}

# SPARES USED
# For each spare, the farthest driver of a net that it reads and the farthest reader of the
# net that it drives.
note [format "%-28s %-26s %-40s %8s %8s" spare cell purpose from_um to_um]
foreach entry $uses {
  lassign $entry inst purpose
  lassign [inst_xy $inst] cx cy
  set from 0
  set to 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [pin_xy $other] ox oy
      set distance [expr {abs($ox - $cx) + abs($oy - $cy)}]
      if {[$iterm isInputSignal] && [$other isOutputSignal]} {
        set from [expr {max($from, $distance)}]
      } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
        set to [expr {max($to, $distance)}]
      }
    }
  }
  note [format "%-28s %-26s %-40s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] $purpose [um $from] [um $to]]
}
note "spares used: [llength $uses], of which $gates gate the bandwidth conditions"

# CELLS UNCHANGED
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    error "m1: cell $name was added"
  }
  if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "m1: $moved cells changed or the cell count differs"
}
note "cells: [dict size $base_cells], none added, removed, moved or resized"

# ROUTING OF THE CHANGED NETS
# Every other signal net is held: it is made special and, near the changed nets, its wire
# shapes are copied into special wires of the same net, which the routers keep as they are.
# Only the changed nets, their old wires removed, are routed; bridges alone cure antennas, so
# no cell is added.
set changed [dict values $changed_nets]
note "changed nets: [llength $changed]: [lsort [lmap net $changed {$net getName}]]"
set region {}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] px py
    lappend xs $px
    lappend ys $py
  }
  set margin [expr {30 * $dbu}]
  lappend region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc in_region {box region} {
  foreach area $region {
    lassign $area x1 y1 x2 y2
    if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
      return 1
    }
  }
  return 0
}

# The shapes of a wire, as a sorted list, to show afterwards that it has not changed.
proc wire_shapes {wire} {
  set shapes {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via $via {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

set held {}
set copies {}
set signatures [dict create]
set copied_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [in_region [$wire getBBox] $region]} {
    set shapes [wire_shapes $wire]
    dict set signatures [$net getName] $shapes
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
      incr copied_shapes
    }
    lappend copies $special
  }
  $net setSpecial
  lappend held $net
}
note "held nets: [llength $held], [dict size $signatures] of them near the changed nets with $copied_shapes shapes as special wires"

set_routing_layers -signal met1-met4
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas -no_timing -verbose 1

foreach special $copies {
  odb::dbSWire_destroy $special
}
foreach net $held {
  $net clearSpecial
}
set disturbed {}
dict for {name shapes} $signatures {
  if {[wire_shapes [[$block findNet $name] getWire]] ne $shapes} {
    lappend disturbed $name
  }
}
if {[llength $disturbed] > 0} {
  error "m1: the routers changed the wires of held nets: [lrange $disturbed 0 9]"
}
note "held nets near the changed nets: [dict size $signatures], wires unchanged"

# The count of the route itself holds the copies beside the wires they copy, so the
# finished layout is checked again on its own.
detailed_route -check_only -output_drc [env_value M1_DRC_REPORT] -verbose 1
set violations [llength [lsearch -all [split [read [open [env_value M1_DRC_REPORT]]] "\n"] "violation type*"]]
note "routing violations after the patch: $violations"

# SHORTS AT ABUTTING SPARES
# Two spares that abut can have pins so close that the router cannot reach both without a
# short on met1. The spare that the patch took last among those whose outline touches a
# short is named, and the make rule makes the patch again without it. A short between a
# spare group's tie net and a patched net, over spares that the patch left on the tie net,
# names the spare that the patch took last on that net instead.
proc shorted_spares {report_file} {
  set shorts {}
  set kind ""
  set nets {}
  foreach line [split [read [open $report_file]] "\n"] {
    if {[regexp {^violation type: (.*)$} $line - kind]} {
      set nets {}
      continue
    }
    if {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      set nets [lmap source $sources {regsub {^net:} $source {}}]
      continue
    }
    if {$kind eq "Short" && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
      lappend shorts [list $x1 $y1 $x2 $y2 $nets]
    }
  }
  set found {}
  foreach short $shorts {
    lassign $short x1 y1 x2 y2 nets
    set last ""
    foreach entry $::uses {
      set inst [lindex $entry 0]
      set outline [$inst getBBox]
      if {[um [$outline xMin]] <= $x2 && [um [$outline xMax]] >= $x1 &&
          [um [$outline yMin]] <= $y2 && [um [$outline yMax]] >= $y1} {
        set last $inst
      }
    }
    if {$last eq "" && [llength [lsearch -all -regexp $nets {^spare_g\d+_(low|high)$}]] == 1} {
      set patched [lsearch -inline -not -regexp $nets {^spare_g\d+_(low|high)$}]
      set net [[ord::get_db_block] findNet $patched]
      foreach entry $::uses {
        set inst [lindex $entry 0]
        if {$net ne "NULL" && [lsearch -exact [lmap iterm [$net getITerms] {$iterm getInst}] $inst] >= 0} {
          set last $inst
        }
      }
    }
    if {$last ne ""} {
      lappend found [list [$last getName] [format "(%.2f, %.2f)" $x1 $y1]]
    }
  }
  return $found
}

if {$violations > 0} {
  foreach entry [shorted_spares [env_value M1_DRC_REPORT]] {
    lassign $entry name place
    note "short at $place um by spare $name: pass over $name"
  }
  error "m1: $violations routing violations, see [env_value M1_DRC_REPORT]"
}

# The routers must not have touched a held net or a cell.
set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "m1: changed nets left without wires: $unrouted"
}
set cells_after [llength [$block getInsts]]
if {$cells_after != [dict size $base_cells]} {
  error "m1: the routers changed the cell count to $cells_after"
}
note "antennas: [check_antennas] nets over the ratios"
note "wiring faults: [check_wiring]"
write_db [env_value M1_DB_OUT]
close $report
