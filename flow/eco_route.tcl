# Detailed routing of the timing ECO
# This runs in a session of its own, apart from the repair session.
source flow/load.tcl
# The first round routes eco_repaired.odb into eco.odb, a second round (ECO_ROUND=2)
# eco2_repaired.odb into eco2.odb, and a third eco3_repaired.odb into eco3.odb
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
if {$eco_round ni {1 2 3}} {
  error "eco: ECO_ROUND is $eco_round, not 1, 2 or 3"
}
set eco_name [lindex {eco eco2 eco3} [expr {$eco_round - 1}]]
read_checkpoint ${eco_name}_repaired
set_routing_layers -signal $routing_layers -clock $clock_layers

# Keep the round before's wires when the repair changed nothing
# A detailed route of the whole top takes about an hour however few nets changed.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"
if {$unrouted == 0} {
  puts "eco: nothing to route, the round before's wires stand"
  check_placement -verbose
  write_db $build/$eco_name.odb
  # A return outside a procedure is an error to OpenROAD
  exit
}

# Route every net again from the ECO's global routes
# With the routed wires kept, detailed routing segfaulted right after track assignment, in
# the repair session and in a session of its own alike.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/reports/${eco_name}_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/$eco_name.odb
