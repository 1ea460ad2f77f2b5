# Damaged copies of a slice netlist and chain file

lassign $argv mode in_netlist in_chains out_netlist out_chains

set channel [open $in_chains]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set channel [open $in_netlist]
set netlist [read $channel]
close $channel

# Find the rows of one chain's flops
proc flop_rows {chain} {
  global lines
  set rows {}
  for {set index 1} {$index < [llength $lines]} {incr index} {
    set fields [split [lindex $lines $index] \t]
    if {[lindex $fields 0] == $chain && [lindex $fields 2] eq "flop"} {
      lappend rows $index
    }
  }
  return $rows
}

# Give the start and end of the SI net of an instance in the netlist text
proc si_range {name} {
  global netlist
  set name [string map {\\ {}} $name]
  set token [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name] ? " $name " : "\\$name "}]
  set start -1
  while {[set start [string first $token $netlist [expr {$start + 1}]]] >= 0} {
    if {[regexp {^\s*\(} [string range $netlist [expr {$start + [string length $token]}] [expr {$start + [string length $token] + 8}]]]} {
      break
    }
  }
  if {$start < 0} {
    error "instance $name is not in the netlist"
  }
  set end [string first ");" $netlist $start]
  set pin [string first ".SI(" $netlist $start]
  if {$pin < 0 || $pin > $end} {
    error "instance $name has no SI pin"
  }
  set first [expr {$pin + 4}]
  set depth 1
  for {set last $first} {$depth > 0} {incr last} {
    switch -- [string index $netlist $last] {
      ( { incr depth }
      ) { incr depth -1 }
    }
  }
  return [list $first [expr {$last - 2}]]
}

proc flop_name {row} {
  global lines
  return [lindex [split [lindex $lines $row] \t] 3]
}

switch -- $mode {
  length {
    # Move the last flop of chain 2 to the end of chain 3 in the file only, so that the
    # file gives chain 2 one flop less and chain 3 one more than the netlist
    set moved [lindex [flop_rows 2] end]
    set fields [split [lindex $lines $moved] \t]
    set last3 [lindex [flop_rows 3] end]
    set position3 [expr {[lindex [split [lindex $lines $last3] \t] 1] + 1}]
    set new_row [join [list 3 $position3 flop [lindex $fields 3] [lindex $fields 4]] \t]
    set out {}
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      set fields [split $line \t]
      if {$index == $moved} {
        continue
      }
      if {$index > $moved && [lindex $fields 0] eq "2"} {
        lset fields 1 [expr {[lindex $fields 1] - 1}]
      }
      if {[lindex $fields 0] eq "3" && [lindex $fields 2] eq "port" &&
          [string match scan_out* [lindex $fields 3]]} {
        lappend out $new_row
        lset fields 1 [expr {$position3 + 1}]
      }
      lappend out [join $fields \t]
    }
    set lines $out
  }
  swap {
    # Swap flops 10 and 11 of chain 0 in the netlist only, which keeps the chain length
    set rows [flop_rows 0]
    set names [lmap row [lrange $rows 9 11] {flop_name $row}]
    set ranges [lmap name $names {si_range $name}]
    set nets [lmap range $ranges {string range $netlist {*}$range}]
    lassign $nets first_si second_si next_si
    # Rewrite from the end of the text so that earlier ranges stay valid
    set edits [list [list [lindex $ranges 0] $next_si] [list [lindex $ranges 1] $first_si] \
      [list [lindex $ranges 2] $second_si]]
    foreach edit [lsort -decreasing -integer -index {0 0} $edits] {
      lassign $edit range net
      set netlist [string replace $netlist {*}$range $net]
    }
    puts "scan_shift_damage: swapped [lindex $names 0] and [lindex $names 1] of chain 0"
  }
  short_row {
    # Drop the detail field from one flop row
    set row [lindex [flop_rows 1] 5]
    set lines [lreplace $lines $row $row [join [lrange [split [lindex $lines $row] \t] 0 2] \t]]
  }
  default {
    error "unknown damage $mode"
  }
}

set channel [open $out_chains w]
puts $channel [join $lines \n]
close $channel
set channel [open $out_netlist w]
puts -nonewline $channel $netlist
close $channel
