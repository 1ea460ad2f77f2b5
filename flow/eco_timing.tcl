# Timing ECO on the routed database
set ::clock_tree_built 1
source flow/load.tcl
read_checkpoint routed
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Record every cell's master and place, so that only new and resized cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, and estimate the changed nets from their routes
# The margins are small, since the parasitics are the extracted ones.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 2 -max_buffer_percent 5

# Legalize the new and resized cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source flow/fences.tcl
join_fences eco
detailed_placement -max_displacement {20 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [expr {[$block getInsts] eq {} ? 0 : [llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"

global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/eco.odb
