#!/usr/bin/env tclsh
# Slice port budget table from flat timing
# Run as: tclsh scripts/write_slice_budgets.tcl [--development] [--run NAME] [FLAT_DIR [OUTPUT]]
# --run names the flat timing run in runs/runs.rst that the table comes from.

set development 0
set run_name ""
set arguments {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  if {$argument eq "--development"} {
    set development 1
  } elseif {$argument eq "--run"} {
    incr index
    set run_name [lindex $argv $index]
  } else {
    lappend arguments $argument
  }
}
set flat_dir [lindex [concat $arguments build/checks/flat_timing] 0]
set output [expr {[llength $arguments] > 1 ? [lindex $arguments 1] : "doc/slice_budgets.rst"}]

proc fail {message} {
  puts "write_slice_budgets: FAIL $message"
  exit 1
}

# Read the budgets of constraints/gxb_slice.sdc, by port group
set sdc [open constraints/gxb_slice.sdc]
set slice_sdc [read $sdc]
close $sdc
if {![regexp {\nset slice_budgets \{([^\}]*(?:\{[^\}]*\}[^\}]*)*)\}} $slice_sdc -> budget_text]} {
  fail "no slice_budgets table in constraints/gxb_slice.sdc"
}
set slice_budgets [string trim $budget_text]
proc budget {group} {
  global slice_budgets
  if {![dict exists $slice_budgets $group]} {
    fail "port group $group has no budget in constraints/gxb_slice.sdc"
  }
  return [lindex [dict get $slice_budgets $group] 1]
}

# Read the setup uncertainty that the flat run took from the top's constraints
set sdc [open constraints/gxb_top.sdc]
set sdc_text [read $sdc]
close $sdc
if {![regexp {set_clock_uncertainty -setup (\d+(?:\.\d+)?) \[get_clocks clk\]} $sdc_text -> uncertainty]} {
  fail "no setup uncertainty of clk in constraints/gxb_top.sdc"
}

# Read one session's verdict and port table
proc read_session {session} {
  global flat_dir development
  set summary_file $flat_dir/$session/summary.txt
  set table_file $flat_dir/$session/slice_ports.tsv
  foreach file [list $summary_file $table_file] {
    if {![file readable $file]} {
      fail "$file is missing, run scripts/flat_timing.sh first"
    }
  }
  set channel [open $summary_file]
  set summary [read $channel]
  close $channel
  if {[string match "*development run*" $summary] && !$development} {
    fail "$flat_dir/$session is a development run; give --development to write it anyway"
  }
  if {![regexp -line {^flat_timing: (PASS|FAIL) ([a-z_]+ (SS|FF))(.*)$} $summary -> verdict - - rest]} {
    fail "$summary_file has no verdict line"
  }
  set channel [open $table_file]
  set header [split [gets $channel] "\t"]
  set rows {}
  while {[gets $channel line] >= 0} {
    set row {}
    foreach key $header value [split $line "\t"] {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $channel
  if {[llength $rows] == 0} {
    fail "$table_file has no ports"
  }
  return [list "$verdict$rest" $rows]
}
puts "write_slice_budgets: reading $flat_dir"
lassign [read_session func_SS] setup_verdict setup_rows
lassign [read_session func_FF] fast_verdict fast_rows

# Collect each group's worst figures over the four copies
proc lower {current value} {
  if {$value eq ""} {
    return $current
  }
  if {$current eq "" || $value < $current} {
    return $value
  }
  return $current
}
proc higher {current value} {
  if {$value eq ""} {
    return $current
  }
  if {$current eq "" || $value > $current} {
    return $value
  }
  return $current
}
set groups {}
foreach row $setup_rows {
  set group [regsub {\[\d+\]$} [dict get $row port] {}]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create direction [dict get $row direction] bits {} timed {} \
      outside "" limit "" setup "" hold_slow "" hold_fast ""]
  }
  dict with groups $group {
    set key [dict get $row port]
    if {$key ni $bits} {
      lappend bits $key
    }
    set arrival [dict get $row arrival_late]
    set required [dict get $row required_late]
    set mean [dict get $row mean_clock_arrival]
    set period [dict get $row period]
    if {$arrival ne "" && $required ne ""} {
      if {$key ni $timed} {
        lappend timed $key
      }
      if {$direction eq "input"} {
        set outside [higher $outside [expr {$arrival - $mean}]]
        set limit [lower $limit [expr {$required - $mean}]]
      } else {
        set outside [higher $outside [expr {$period - $uncertainty + $mean - $required}]]
        set limit [lower $limit [expr {$period - $uncertainty - ($arrival - $mean)}]]
      }
    }
    set setup [lower $setup [dict get $row setup_slack]]
    set hold_slow [lower $hold_slow [dict get $row hold_slack]]
  }
}
foreach row $fast_rows {
  set group [regsub {\[\d+\]$} [dict get $row port] {}]
  if {[dict exists $groups $group]} {
    dict with groups $group {
      set hold_fast [lower $hold_fast [dict get $row hold_slack]]
    }
  }
}

# Format a figure, or a dash where no path is timed
proc figure {value} {
  if {$value eq ""} {
    return "--"
  }
  return [format %.0f $value]
}

# Difference of two figures, blank where either is missing
proc share {high low} {
  if {$high eq "" || $low eq ""} {
    return --
  }
  return [figure [expr {$high - $low}]]
}

# Write the document
set lines {}
lappend lines ".. Generated by scripts/write_slice_budgets.tcl from the flat timing in $flat_dir. Do not edit."
lappend lines ""
lappend lines "Slice port budgets"
lappend lines "=================="
lappend lines ""
lappend lines "Every port of ``gxb_slice`` is registered on the slice side, so its budget holds the top's"
lappend lines "register and the wire between the levels. The budgets count from the mean clock arrival at the"
lappend lines "slice's registers (SRAM clock pins excluded), as the slice's constraints do. This table comes from"
lappend lines "flat timing of the top and its four slices in the func mode (scripts/flat_timing.sh), setup at SS"
lappend lines "and hold at SS and FF, and gives each port group's worst bit over the four copies."
lappend lines ""
lappend lines "For an input, *outside* is the input delay that the top produces, and *slice limit* is the largest"
lappend lines "input delay that the slice meets. For an output, *outside* is the output delay that the top"
lappend lines "takes, and *slice limit* is the largest output delay that the slice meets, which is the period"
lappend lines "less the $uncertainty ps setup uncertainty and the slice's clock-to-port time. A budget fits when it"
lappend lines "lies between the two, and the setup slack is their difference. Times are taken at the first"
lappend lines "cell inside the slice, so the slice's wire from its pin to that cell counts as outside for an"
lappend lines "input and as inside for an output."
lappend lines ""
lappend lines "The budgets were set once, from flat timing run F5, halfway between the outside and the slice"
lappend lines "limit and rounded to 5 ps. Where the outside was over the slice limit (``req_valid`` and"
lappend lines "``scan_in``), the budget is 10 ps or more under the slice limit, on a 5 ps step, and the top's side"
lappend lines "must shorten by the difference. The untimed groups (``slice_id``, ``scan_en``) keep 420 ps. The"
lappend lines "return outputs keep 10 ps of hold for the top (a least output delay of -10 ps)."
lappend lines "The budgets stand in ``constraints/gxb_slice.sdc`` and, in ns, in the ``\[\[timing.port\]\]``"
lappend lines "entries of ``signoff/gxb_slice.toml``. The top's share is the budget less the outside, and the"
lappend lines "slice's share is the slice limit less the budget."
lappend lines ""
if {$development} {
  lappend lines "The run read development inputs (netlists without a clock tree or extracted parasitics), so"
  lappend lines "these figures must not be used to set the budgets."
  lappend lines ""
}
if {$run_name ne ""} {
  lappend lines "The flat timing is run $run_name of the run table."
  lappend lines ""
}
lappend lines "The SS session's verdict was ``$setup_verdict``, and the FF session's ``$fast_verdict``."
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
set heading {Group Direction {Timed bits} {Budget (ps)} {Outside (ps)} {Slice limit (ps)} \
  {Budget fits} {Top share (ps)} {Slice share (ps)} {Setup slack (ps)} {Hold slack SS (ps)} \
  {Hold slack FF (ps)}}
lappend lines "   * - [lindex $heading 0]"
foreach title [lrange $heading 1 end] {
  lappend lines "     - $title"
}
set misfits 0
foreach direction {input output} {
  foreach group [lsort [dict keys $groups]] {
    set entry [dict get $groups $group]
    if {[dict get $entry direction] ne $direction} {
      continue
    }
    set limit_value [budget $group]
    set outside [dict get $entry outside]
    set limit [dict get $entry limit]
    if {$outside eq "" || $limit eq ""} {
      set fits "not timed"
    } elseif {$outside > $limit_value} {
      set fits "no, outside over budget"
      incr misfits
    } elseif {$limit < $limit_value} {
      set fits "no, slice limit under budget"
      incr misfits
    } else {
      set fits yes
    }
    lappend lines "   * - ``$group``"
    foreach value [list $direction \
        "[llength [dict get $entry timed]] of [llength [dict get $entry bits]]" $limit_value \
        [figure $outside] [figure $limit] $fits [share $limit_value $outside] \
        [share $limit $limit_value] [figure [dict get $entry setup]] \
        [figure [dict get $entry hold_slow]] [figure [dict get $entry hold_fast]]] {
      lappend lines "     - $value"
    }
  }
}
lappend lines ""

set channel [open $output w]
puts $channel [join $lines "\n"]
close $channel
puts "write_slice_budgets: wrote $output, [dict size $groups] port groups, $misfits whose budget does not fit"
