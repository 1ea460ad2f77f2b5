#!/usr/bin/env tclsh
# Static IR drop split between the slice and the top
# Run as: tclsh scripts/ir_split.tcl [SLICE_REPORT TOP_REPORT]

if {[catch {package require json}]} {
  puts "ir_split: FAIL the Tcl json package (tcllib) is missing"
  exit 1
}

set reports [list \
  gxb_slice [lindex [concat [lindex $argv 0] build/signoff/gxb_slice/report.json] 0] 0.5 \
  gxb_top [lindex [concat [lindex $argv 1] build/signoff/gxb_top/report.json] 0] 1.5]
set total_limit 2.0
set failed 0
set valid 0
set total 0.0

# Read each level's worst drop
foreach {level file share} $reports {
  puts "ir_split: reading $file"
  if {![file readable $file]} {
    puts "ir_split: FAIL $level: $file is missing"
    incr failed
    continue
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    puts "ir_split: FAIL $level: $file is not JSON ($report)"
    incr failed
    continue
  }
  if {![dict exists $report name] || [dict get $report name] ne $level} {
    puts "ir_split: FAIL $level: $file is the report of [expr {[dict exists $report name] ? [dict get $report name] : {no named level}}]"
    incr failed
    continue
  }
  if {![dict exists $report figures ir_drop_pct]} {
    puts "ir_split: FAIL $level: $file has no ir_drop_pct figure (verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : {none}}])"
    incr failed
    continue
  }
  set drop [dict get $report figures ir_drop_pct]
  if {![string is double -strict $drop] || $drop < 0} {
    puts "ir_split: FAIL $level: ir_drop_pct is '$drop', not a drop in percent"
    incr failed
    continue
  }
  set millivolts [expr {[dict exists $report figures ir_drop_mv] ? "[dict get $report figures ir_drop_mv] mV" : "no mV figure"}]
  incr valid
  # The level's own share is judged by its signoff run, so it is only printed here
  puts "ir_split: $level: worst static drop $drop% ($millivolts), share $share%"
  set total [expr {$total + $drop}]
}

# Hold the sum, which a slice cell sees, to the whole limit
if {$valid == 2} {
  set status [expr {$total <= $total_limit ? "PASS" : "FAIL"}]
  if {$status eq "FAIL"} {
    incr failed
  }
  puts [format "ir_split: %s sum: %.3f%%, limit %.1f%%" $status $total $total_limit]
} else {
  puts "ir_split: FAIL sum: not formed, [expr {2 - $valid}] levels without a valid figure"
}

if {$failed > 0} {
  puts "ir_split: FAIL"
  exit 1
}
puts "ir_split: PASS"
