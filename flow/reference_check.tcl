# Reference register check of a level whose timed sessions record their port budget
# reference registers (sdc_after_parasitics, flow/reference.tcl)
# The final database is timed as the final report times it: the extracted parasitics at SS and
# FF, then the SDC in func mode. Each session's recorded register is timed on these wires and
# compared with the register that the SDC chooses here. The check fails when
# - a session that the flow runs has no record, or a record lacks a clock or can't be read;
# - this session's choice is not the final report's (reports/clock_reference.tsv);
# - the final register is more than final_tolerance from the mean arrival at a corner, since
#   signoff, one corner at a time, counts from the register nearest that corner's mean;
# - a session on extracted routed wires (the ECO rounds, the swap and slew rounds and the mend
#   round's two parts) has a register that the final wires clock more than
#   routed_tolerance apart from the final register at a corner;
# - a session on estimated wires (after the tree, on global routes) has one more than the
#   level's reference_tolerance apart.
# Registers near the mean lie femtoseconds apart, so a session whose wires differ slightly
# from the final ones may name another register that the clock reaches at the same time; the
# report names each register, and the check judges the time at which the clock reaches it.
# FINAL_DB and FINAL_SPEF may name another database and its parasitics, REFERENCE_DIR another
# folder of records, and REFERENCE_REPORT another report (tests/reference_check_bad.sh).
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(CORNERS) {SS FF}
source flow/load.tcl
source flow/reference.tcl

set final_tolerance 1.0
set routed_tolerance 0.5
set final_db $build/final.odb
set final_spef $build/final.spef
set record_dir $build/reports
set report_file $build/reports/reference_check.rpt
foreach {name variable} {FINAL_DB final_db FINAL_SPEF final_spef REFERENCE_DIR record_dir
  REFERENCE_REPORT report_file} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
if {![info exists reference_tolerance]} {
  error "reference_check: level $level sets no reference_tolerance"
}

# The sessions that time the port budgets, and the wires that each one times
set sessions [list cts estimated repair_timing estimated]
if {[info exists global_route_repair] && $global_route_repair} {
  lappend sessions global_route estimated
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  lappend sessions eco_timing[expr {$round == 1 ? "" : $round}] routed
}
lappend sessions eco_swap routed
if {[info exists eco_slew] && $eco_slew} {
  lappend sessions eco_slew routed
}
if {[info exists route_mend] && $route_mend} {
  lappend sessions route_mend_clock routed route_mend_hold routed
}

read_db $final_db
foreach view_corner $corners {
  read_spef -corner $view_corner $final_spef
}
read_sdc $sdc_file

set report [open $report_file w]
set failures {}
proc line {text} {
  global report
  puts $text
  puts $report $text
}
proc fail {text} {
  global failures
  lappend failures $text
  line "FAIL: $text"
}

line "reference check of level $level on $final_db with $final_spef, func mode at $corners"
line "records from $record_dir; tolerances: final $final_tolerance ps from the mean,\
  routed wires $routed_tolerance ps, estimated wires $reference_tolerance ps"

# This session's registers, against the final report's
set final {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock_name pin_name
  dict set final $clock_name $pin_name
}
if {![dict size $final]} {
  fail "the SDC chose no reference register on the final database"
}
set kept $build/reports/clock_reference.tsv
if {[info exists ::env(FINAL_DB)]} {
  set kept ""
}
if {$kept ne ""} {
  if {![file exists $kept]} {
    fail "$kept is missing"
  } else {
    set handle [open $kept]
    set kept_lines [split [string trim [read $handle]] \n]
    close $handle
    set kept_final {}
    foreach kept_line $kept_lines {
      if {[llength [split $kept_line \t]] != 2} {
        fail "$kept: unparsed line '$kept_line'"
        continue
      }
      dict set kept_final {*}[split $kept_line \t]
    }
    if {$kept_final ne $final} {
      fail "the final report chose [list $kept_final], this session [list $final]"
    }
  }
}

# Arrival of a register's clock pin at each corner in ps, on the final wires
proc arrivals {clock_name pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return {}
  }
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $rising $clock_name]} {
    return {}
  }
  return [dict map {corner time} [dict get $rising $clock_name] {expr {$time * 1e12}}]
}

set final_times {}
dict for {clock_name pin_name} $final {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set times [arrivals $clock_name $pin_name]
  dict set final_times $clock_name $times
  foreach corner $corners {
    if {![dict exists $times $corner]} {
      fail "final $clock_name register $pin_name has no arrival at $corner"
      continue
    }
    set mean [expr {[dict get $means $corner] * 1e12}]
    set offset [expr {[dict get $times $corner] - $mean}]
    line [format "final %s %s: %s at %.3f ps, mean %.3f ps, %+.3f ps" $clock_name $corner \
      $pin_name [dict get $times $corner] $mean $offset]
    if {abs($offset) > $final_tolerance} {
      fail [format "final %s register is %+.3f ps from the mean at %s" $clock_name $offset $corner]
    }
  }
}

# Each session's record
foreach {session wires} $sessions {
  set file $record_dir/reference_$session.tsv
  if {![file exists $file]} {
    fail "session $session has no record ($file)"
    continue
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set tolerance [expr {$wires eq "routed" ? $routed_tolerance : $reference_tolerance}]
  set seen {}
  foreach record $lines {
    if {[string match "#*" $record]} {
      continue
    }
    set fields [split $record \t]
    if {[llength $fields] < 2 || [llength $fields] % 3 != 2} {
      fail "$file: unparsed line '$record'"
      continue
    }
    lassign $fields clock_name pin_name
    lappend seen $clock_name
    if {![dict exists $final $clock_name]} {
      fail "session $session names a register for $clock_name, which the final timing does not"
      continue
    }
    set times [arrivals $clock_name $pin_name]
    set same [expr {$pin_name eq [dict get $final $clock_name] ? "the final register" : "another register"}]
    foreach corner $corners {
      if {![dict exists $times $corner]} {
        fail "session $session $clock_name register $pin_name has no arrival at $corner on the final wires"
        continue
      }
      set offset [expr {[dict get $times $corner] - [dict get $final_times $clock_name $corner]}]
      line [format "%s (%s wires) %s %s: %s, %s, %+.3f ps from the final register" $session $wires \
        $clock_name $corner $pin_name $same $offset]
      if {abs($offset) > $tolerance} {
        fail [format "session %s's %s register %s is %+.3f ps from the final register at %s,\
          over %.1f ps" $session $clock_name $pin_name $offset $corner $tolerance]
      }
    }
  }
  dict for {clock_name pin_name} $final {
    if {$clock_name ni $seen} {
      fail "session $session has no $clock_name register"
    }
  }
}

if {[llength $failures]} {
  line "reference check: FAIL, [llength $failures] failures"
  close $report
  exit 1
}
line "reference check: PASS"
close $report
