# Detailed routing
source flow/load.tcl
read_checkpoint global_route
set_routing_layers -signal $routing_layers -clock $clock_layers

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports none
check_antennas

write_db $build/routed.odb
