# Detailed routing
source flow/load.tcl
read_checkpoint global_route
set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom_layer top_layer

detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter 64 -verbose 1
check_antennas

write_db $build/routed.odb
