# Abstract and timing views of a hardened block
# The Makefile runs this once for each corner, since a session with several corners gives
# every view the slow clock to output.
set ::env(SDC_VIEWS) 1
source flow/load.tcl
read_checkpoint placed
estimate_parasitics -placement
file mkdir $build/views

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
