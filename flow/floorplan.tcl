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
set placement_keepouts {}
source flow/floorplan_$level.tcl

# Insert taps around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep global placement out of the level's keep-outs
# They are soft and made after the taps. Hard ones cut the rows for tapcell, and the taps
# and endcaps left inside them failed detailed placement's row check (DPL-0004).
foreach box $placement_keepouts {
  [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
}

# Give each constant load its own tie cell
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_low /]]
repair_tie_fanout -separation 0 [get_lib_pins */[join $tie_high /]]

report_design_area
write_db $build/floorplan.odb
