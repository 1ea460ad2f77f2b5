# Detailed routing of the replay-age ECO
set ::clock_tree_built 1
source flow/load.tcl
read_checkpoint eco_placed
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Drop the wires of the nets whose pins an earlier try found without an access point
# A pin that the router finds without an access point stops it (DRT-1231), on kept nets too.
# The make rule lists each such pin and runs this stage again.
set no_access $build/reports/eco_age_no_access.txt
if {[file exists $no_access]} {
  set file [open $no_access]
  set pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set term NULL
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    if {$term eq "NULL"} {
      error "eco: $pin of $no_access is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] loses its wires, since $pin had no access point"
    }
  }
}

# Route every signal net again from its guides, with the placement kept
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

# Route every net globally, in place of the guides of the ECO's session
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/eco_age_route_congestion.rpt
route_all eco_age
write_db $build/eco_age_routed.odb
set failing [time_wires eco_age]

# Read the cells that the ECO added, which repair may resize and move
set file [open $build/reports/eco_age_cells.txt]
set eco_cells [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set eco_cells $name 1
}
close $file

# Mend what the routed wires break, in at most two rounds
# A frozen cell keeps its place and footprint, and only its threshold swaps are kept. Cells of
# the ECO keep their places unless a resize widens them.
set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
source flow/fences.tcl
for {set round 1} {$failing && $round <= 2} {incr round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

  # Undo the frozen cells' resizes that change a footprint, and lock the cells of unchanged width
  set swapped 0
  set reverted 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      dict set eco_cells $name 1
      continue
    }
    lassign [dict get $before $name] master location
    if {[$inst getMaster] ne $master} {
      if {[[$inst getMaster] getWidth] == [$master getWidth]} {
        incr swapped
      } elseif {![dict exists $eco_cells $name]} {
        $inst swapMaster $master
        incr reverted
      }
    }
    if {[[$inst getMaster] getWidth] == [$master getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  puts "eco: repair round $round added $added cells, swapped $swapped thresholds, undid $reverted resizes of frozen cells"
  join_fences eco
  detailed_placement -max_displacement {50 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of the nets of every new, widened or moved cell, so that the incremental
  # global route gives them new guides; every wire is then routed again
  set dropped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && \
        [[$inst getMaster] getWidth] == [[lindex [dict get $before $name] 0] getWidth]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
  }
  puts "eco: repair round $round drops the wires of $dropped nets"
  global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
  global_connect

  route_all eco_age_repair$round
  set failing [time_wires eco_age_repair$round]
}
if {$failing} {
  puts "eco: timing or electrical violations remain after the repair rounds"
}

check_placement -verbose
write_db $build/eco.odb
