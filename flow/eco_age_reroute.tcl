# Detailed route of a repair round of the replay-age ECO, in a session of its own
# Round 1 (ECO_ROUND=1) routes eco_age_repair1.odb into eco_age_routed1.odb, round 2
# eco_age_repair2.odb into eco.odb, the ECO's routed database.
set ::clock_tree_built 1
source flow/load.tcl
set eco_round $::env(ECO_ROUND)
if {$eco_round ni {1 2}} {
  error "eco: ECO_ROUND is $eco_round, not 1 or 2"
}
set eco_out [lindex {eco_age_routed1 eco} [expr {$eco_round - 1}]]
read_checkpoint eco_age_repair$eco_round
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
source flow/eco_age_wires.tcl

# Keep the wires when the round changed nothing
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"
if {$unrouted == 0} {
  puts "eco: nothing to route, the round before's wires stand"
  write_db $build/$eco_out.odb
  exit
}
route_all eco_age_repair$eco_round
check_placement -verbose
write_db $build/$eco_out.odb
if {$eco_round == 2} {
  if {[time_wires eco_age_repair2]} {
    puts "eco: timing or electrical violations remain after the repair rounds"
  }
}
