# Global routing, with repair on the routed estimates
set ::clock_tree_built 1
source flow/load.tcl
read_checkpoint repaired
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair what the routed estimates show, and route the changes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
source flow/fences.tcl
join_fences global_route
detailed_placement -max_displacement {50 50}
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
repair_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

write_db $build/global_route.odb
