# Detailed routing of the replay-age ECO
source flow/load.tcl
read_checkpoint eco_placed
set_routing_layers -signal $routing_layers -clock $clock_layers

# Route every net from its guide, the changed nets' from the ECO's incremental global route
detailed_route -output_drc $build/reports/eco_age_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/eco.odb
