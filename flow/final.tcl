# Fill, extraction and the final views
set ::clock_tree_built 1
source flow/load.tcl
# From the timing ECO's threshold swap round (eco_swapped), its slew round (eco_slewed) or the
# mend round after it (route_mended), from a repair round's database (eco, eco2, eco3), or from
# the routed one, as make's FINAL_FROM says
set final_from eco
if {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne ""} {
  set final_from $::env(FINAL_FROM)
}
if {$final_from ni {eco_swapped eco_slewed route_mended eco eco2 eco3 routed}} {
  error "final: FINAL_FROM is $final_from, not eco_swapped, eco_slewed, route_mended, eco, eco2,\
    eco3 or routed"
}
puts "final: from the $final_from database"
read_checkpoint $final_from

# Fill the empty sites, and tie the fill to the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist before extraction
write_db $build/final.odb
write_def $build/final.def
set physical_cells [list $tap_cell {*}$fill_cells]
write_verilog -remove_cells $physical_cells $build/final.v

# Extract and write the parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
