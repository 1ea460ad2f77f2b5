# Final timing and area report, on the extracted parasitics at SS and FF
set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(CORNERS) {SS FF}
source flow/load.tcl
read_db $build/final.odb
foreach view_corner $corners {
  read_spef -corner $view_corner $build/final.spef
}
read_sdc $sdc_file

set reports $build/reports
set summary [open $reports/final.rpt w]

# Keep the port budgets' reference pins for flat timing
set reference [open $reports/clock_reference.tsv w]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $key -> clock_name pin_name
    puts $reference "$clock_name\t$pin_name"
  }
}
close $reference

proc note {line} {
  global summary
  puts $line
  puts $summary $line
}

# Count cells and area by kind, fill and decap aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {![string match TAPCELL* $name]} {
      incr cells
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
note "level $level, routed and filled, func mode at SS and FF with extracted parasitics"
note [format "die %.2f x %.2f um, core %.1f um2, macros %.1f um2" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
  $core_area $macro_area]
note [format "cells %d, standard-cell area %.1f um2 with taps, buffers and clock cells, fill %.1f um2" \
  $cells $cell_area $fill_area]
note [format "utilization %.1f%% of the core less macros" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
note [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]

# Report slack at each corner
foreach view_corner $corners {
  set scene [sta::find_scene $view_corner]
  note [format "%s setup WNS %.1f ps, TNS %.1f ps" $view_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  note [format "%s hold WNS %.1f ps, TNS %.1f ps" $view_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/final_hold.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_parasitic_annotation > $reports/final_annotation.rpt

# Write the LEF list for the picture and the GDS
set lefs [concat [list $tech_lef] $cell_lefs]
foreach macro $macros {
  lappend lefs $macro_lef($macro)
}
foreach block_name $blocks {
  lappend lefs build/$block_name/views/$block_name.lef
}
set lef_list [open $build/final.lefs w]
puts $lef_list [join $lefs " "]
close $lef_list
