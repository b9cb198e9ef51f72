# FAULT
# A damaged copy of a timing model for the views check. slow_output makes the late
# clock-to-output tables of one output pin 10% longer, and dropped_hold takes the hold arc off
# one input pin. The model writes its early clock-to-output arc with an sdf_cond and its late
# one without.
lassign $argv fault port source target

set file [open $source]
set text [read $file]
close $file

# Index of the brace that closes the group whose first brace follows start.
proc group_end {text start} {
  set depth 0
  set index [string first "\{" $text $start]
  while {$index >= 0} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $index
      }
    }
    regexp -indices -start [expr {$index + 1}] {[{}]} $text match
    set index [lindex $match 0]
  }
  error "fault: unbalanced group at $start"
}

# TIMING GROUPS OF THE PIN
set pin_start [string first "pin(\"$port\") \{" $text]
if {$pin_start < 0} {
  error "fault: no pin $port"
}
set pin_end [group_end $text $pin_start]
set groups {}
set index [string first "timing() \{" $text $pin_start]
while {$index >= 0 && $index < $pin_end} {
  set end [group_end $text $index]
  lappend groups [list $index $end]
  set index [string first "timing() \{" $text $end]
}

# DAMAGE
set damaged 0
foreach group [lreverse $groups] {
  lassign $group start end
  set body [string range $text $start $end]
  switch $fault {
    slow_output {
      if {![regexp {timing_type : rising_edge;} $body] || [regexp {sdf_cond} $body]} {
        continue
      }
      foreach table {cell_rise cell_fall} {
        set table_start [string first "$table\(" $body]
        set table_end [group_end $body $table_start]
        set values [string range $body $table_start $table_end]
        set scaled [subst -nobackslashes -novariables \
          [regsub -all {\d+\.?\d*} [regsub {^[^\{]*\{} $values {}] {[format %.5f [expr {& * 1.1}]]}]]
        set values "[regsub {\{.*} $values {}]\{$scaled"
        set body [string replace $body $table_start $table_end $values]
      }
      set text [string replace $text $start $end $body]
    }
    dropped_hold {
      if {![regexp {timing_type : hold_rising;} $body]} {
        continue
      }
      set line_start [expr {[string last "\n" $text $start] + 1}]
      set text [string replace $text $line_start [expr {$end + 1}] ""]
    }
    default {
      error "fault: no case $fault"
    }
  }
  incr damaged
}
if {$damaged != 1} {
  error "fault: $damaged timing groups of $port fit $fault"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "fault: $fault on $port"
