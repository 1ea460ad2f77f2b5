# Global placement
source flow/load.tcl
read_checkpoint pdn
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers

# Drop the synthesis buffers, since timing-driven placement sizes and buffers for itself
remove_buffers

# Buffer every port, so that each one sees a single driver or load
buffer_ports
source flow/padding.tcl
pad_input_buffers global_place

global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place.odb
