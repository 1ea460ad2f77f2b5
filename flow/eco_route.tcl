# Detailed routing of the timing ECO
# This runs in a session of its own, apart from the repair session.
source flow/load.tcl
read_checkpoint eco_repaired
set_routing_layers -signal $routing_layers -clock $clock_layers

# Route every net again from the ECO's global routes
# With the routed wires kept, detailed routing segfaulted right after track assignment, in
# the repair session and in a session of its own alike.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/eco.odb
