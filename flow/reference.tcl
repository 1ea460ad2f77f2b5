# Port budget reference registers of a timed session
# The SDC counts the port delays from the register nearest the mean clock arrival
# (at_mean_arrival), chosen from the arrivals that the session can time when the SDC is read.
# Read before any parasitics, those arrivals lack every wire, so the session can count the
# port budgets from another register than the final timing and signoff do, and repair hold
# against another input delay.
#
# A level whose sdc_after_parasitics is set opens each timed stage with its wire model and
# parasitics first and the SDC after them, as the final report and signoff do, and records the
# registers that the SDC chose in reports/reference_SESSION.tsv for the reference check
# (flow/reference_check.tcl). Other levels read the constraints first, then the wire model
# and the parasitics.

# Open a stage's checkpoint; parasitics is a script that loads the session's wire model and
# parasitics (layers, estimates or extracted wires), run in the global scope
proc open_timed_stage {stage session parasitics} {
  global build sdc_file rc_script
  read_db $build/$stage.odb
  if {[sdc_after_parasitics]} {
    source $rc_script
    uplevel #0 $parasitics
    read_sdc $sdc_file
    record_reference $session
  } else {
    read_sdc $sdc_file
    source $rc_script
    uplevel #0 $parasitics
  }
}

proc sdc_after_parasitics {} {
  expr {[info exists ::sdc_after_parasitics] && $::sdc_after_parasitics}
}

# Write the registers that the SDC chose, one line for each clock: clock, clock pin of the
# register, and each loaded corner's name, mean arrival and the register's own arrival in ps
# (in reference_dir where a script sets it, tests/reference_record.tcl)
proc record_reference {session} {
  global build
  set folder $build/reports
  if {[info exists ::reference_dir]} {
    set folder $::reference_dir
  }
  set file [open $folder/reference_$session.tsv w]
  puts $file "# reference registers that the SDC chose in session $session, written by flow/reference.tcl"
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      regexp {^([^,]*),(.*)$} $key -> clock_name pin_name
      set times [reference_times $clock_name $::clock_arrival::chosen($key)]
      puts $file [join [list $clock_name $pin_name {*}$times] \t]
    }
  }
  close $file
}

# {corner mean arrival ...} of a register's clock pin, in ps
proc reference_times {clock_name pin} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set times {}
  dict for {corner mean} $means {
    if {![dict exists $rising $clock_name $corner]} {
      error "reference: [sta::get_full_name $pin] has no rising $clock_name arrival at $corner"
    }
    lappend times $corner [format %.3f [expr {$mean * 1e12}]] \
      [format %.3f [expr {[dict get $rising $clock_name $corner] * 1e12}]]
  }
  return $times
}
