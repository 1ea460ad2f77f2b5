# Electrical repair after placement
source flow/load.tcl
read_checkpoint stitched
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers

estimate_parasitics -placement
if {[info exists max_wire_length]} {
  repair_design -max_wire_length $max_wire_length
} else {
  repair_design
}
report_worst_slack -max
report_tns

write_db $build/repair_design.odb
