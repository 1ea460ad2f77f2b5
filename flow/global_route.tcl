# Global routing
set ::clock_tree_built 1
source flow/load.tcl
source flow/reference.tcl
open_timed_stage repaired global_route {
  set_dont_use $place_dont_use
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_global_routing_layer_adjustment $routing_layers $routing_adjustment
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Take the tree's double-spacing rule off the clock nets
  # With the rule, the router drops it net by net wherever it meets congestion, and runs all
  # its congestion iterations again after each one.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }

  # Allow the overflow that stays at the SRAM pin edges
  # The global cells that hold the SRAMs' M4 pins lie mostly over the SRAM's obstruction and
  # have no capacity, so every net to those pins counts as overflow however often it is
  # rerouted. Detailed routing reaches the pins from the channel side.
  global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $build/reports/congestion.rpt -verbose

  estimate_parasitics -global_routing
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Repair on the global routes, and route the changed nets again
if {[info exists global_route_repair] && $global_route_repair} {
  global_route -start_incremental -allow_congestion
  # A level may repair slews with a margin, and setup with SLVT cells as well
  # T9's top left 4 pins over the slew limit here and 64 once routed, and its setup repair
  # stopped at -25.3 ps on LVT cells alone, where its first timing ECO round, with SLVT,
  # reached +30.3 ps.
  if {[info exists global_route_slew_margin]} {
    repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_slew_margin
  } else {
    repair_design
  }
  if {[info exists global_route_slvt] && $global_route_slvt} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  if {[info exists global_route_slvt] && $global_route_slvt} {
    set_dont_use $place_dont_use
  }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
  source flow/fences.tcl
  join_fences global_route
  detailed_placement -max_displacement {50 50}
  check_placement -verbose
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_repaired.rpt
  estimate_parasitics -global_routing

  # Mend again the slews that the changed nets' new global routes break
  # The repair's buffers and resizes are timed on its own estimate of the changed nets, and
  # their new global routes run longer: T12's first try read 21 pins over the slew limit
  # after the repair (T11: 11), among them net10163 at 338 ps, which a second repair_design
  # on the new routes took to 89 ps with one buffer.
  for {set pass 1} {$pass <= 2 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr pass} {
    puts "global_route: slew pass $pass, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    global_route -start_incremental -allow_congestion
    if {[info exists global_route_slew_margin]} {
      repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_slew_margin
    } else {
      repair_design
    }
    join_fences global_route
    detailed_placement -max_displacement {50 50}
    check_placement -verbose
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
  }
  puts "global_route: after repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
write_db $build/global_route.odb
