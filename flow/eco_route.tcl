# Detailed routing of the timing ECO
# This runs in a session of its own, since detailed routing segfaulted right after reading the
# guides in the session that had repaired the routed slice and routed it again globally.
source flow/load.tcl
read_checkpoint eco_repaired
set_routing_layers -signal $routing_layers -clock $clock_layers
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/eco.odb
