# Abstract and timing views of a hardened block
# The Makefile runs this once for each corner, since a session with several corners gives
# every view the slow clock to output. The SDC leaves the driving cell out of the views.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 1
source flow/load.tcl
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $sdc_file
file mkdir $build/views

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
