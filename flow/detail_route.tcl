# Detailed routing
source flow/load.tcl
read_checkpoint global_route
set_routing_layers -signal $routing_layers -clock $clock_layers

# Stop after ten passes
# On the slice the markers fell from 19,510 to 1,214 in ten passes and then by about 50 a
# pass at four minutes each. What is left is judged by signoff and listed.
# A level may give the router more passes than the ten that the slice takes
set passes 10
if {[info exists route_passes]} {
  set passes $route_passes
}
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $passes -verbose 1

# ASAP7's technology LEF has no antenna rules, so this reports none
check_antennas

write_db $build/routed.odb
