# Timing repair after the clock tree, setup at SS and hold at FF
set ::clock_tree_built 1
source flow/load.tcl
source flow/reference.tcl
open_timed_stage cts repair_timing {
  set_dont_use $place_dont_use
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Let hold repair use the kit's delay cells, which the platform's *xp* pattern bars
# Run R6 took 3,676 hold buffers, all BUFx2, most of them on the scan inputs.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
source flow/fences.tcl
join_fences repair_timing
detailed_placement -max_displacement {50 50}

# Repair setup again on the legalized hold buffers
# Legalizing thousands of hold buffers in the shift paths moves some of them far from
# their drivers, which costs the input paths up to 100 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
join_fences repair_timing
detailed_placement -max_displacement {50 50}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/repaired.odb
