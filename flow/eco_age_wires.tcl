# Routing and timing of the replay-age ECO
# Sourced by eco_age_route.tcl, eco_age_repair.tcl and eco_age_reroute.tcl

# Route every signal net again from its guides, with the placement kept
# Each routed database is written before its wires are timed, since extract_parasitics drops
# the router's patches from the session's database: A6 wrote its ECO database after the last
# round's extraction, with none of them left where its first route had 70,720 (A9), and
# signoff run S23 read 14,544 Min_Area markers on M2 and 9,989 corner spacings, where the
# router had reported 6. Each route also runs in a session of its own.
# With the frozen nets' wires kept, the router segfaulted 14 to 17 minutes in on R16, in five
# tries from the .odb and one from its DEF (A6); on R14 the same route ran through (A1). The
# slice's timing ECO rounds route every net again for the same reason. The frozen table's
# layers, M6 and above, hold no signal wire of the slice, whose routing ends at M5. Markers
# that 30 passes leave are reported and stay, since routing their nets again beside the others'
# wires is the route that segfaulted.
proc route_all {name} {
  global block build
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set start [clock seconds]
  detailed_route -output_drc $build/reports/${name}_drc.rpt -droute_end_iter 30 -verbose 1
  set file [open $build/reports/${name}_drc.rpt]
  set markers [regexp -all {violation type} [read $file]]
  close $file
  puts "eco: $name route took [expr {[clock seconds] - $start}] s and left $markers markers"
}

# Time the routed wires at each corner
proc time_wires {name} {
  global build corners platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$name.spef
  # Estimate every net from its placement under the extracted wires, so that the nets that
  # repair adds are not timed by wire load models (EST-0027)
  estimate_parasitics -placement
  foreach view_corner $corners {
    read_spef -corner $view_corner $build/$name.spef
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $name $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}]
}
