# Floorplan
source flow/load.tcl

read_verilog $build/synth.v
link_design $design
read_sdc $sdc_file
source $rc_script

# Outline, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area -site $site
source $tracks_script

# Place macros, keep-outs and pins for this level
source flow/floorplan_$level.tcl

# Insert taps around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give each constant load its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_high /]]

report_design_area
write_db $build/floorplan.odb
