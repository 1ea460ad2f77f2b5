# Placement report
# Report in the func mode that sign-off times, with scan_en held low
set ::env(SDC_MODE) func
source flow/load.tcl
read_checkpoint placed
estimate_parasitics -placement

set reports $build/reports
set summary [open $reports/place.rpt w]
proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Count cells and area by kind
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set slvt 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $name]} {
    incr flops
  }
  if {[string match BUF* $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

note "level $level, placed, func mode at corner $corner"
note [format "core %.2f x %.2f um, %.1f um2, macros %.1f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area $macro_area]
note "cells $cells, of which $flops flip-flops and $buffers buffers, and $taps taps"
note [format "standard-cell area %.1f um2 with taps, utilization %.1f%% of the core less macros" \
  $cell_area $utilization]
note [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

# Report setup timing at the slow corner with the derates of the SDC
note [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note [format "hold WNS %.1f ps (ideal clocks)" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the DEF and its LEF list for the picture
write_def $build/placed.def
set lefs [concat [list $tech_lef] $cell_lefs]
foreach macro $macros {
  lappend lefs $macro_lef($macro)
}
foreach block $blocks {
  lappend lefs build/$block/views/$block.lef
}
set lef_list [open $build/placed.lefs w]
puts $lef_list [join $lefs " "]
close $lef_list
