# Hand-off views of one level
# The Makefile runs this once for each corner (CORNER) and once for each mode (HANDOFF_MODE),
# since a session with several corners gives every Liberty view the slow clock to output.
set ::clock_tree_built 1
set mode ""
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SDC_MODE) $mode
} else {
  # Leave the driver out of the timing views, since write_timing_model adds it to every arc
  set ::env(SDC_VIEWS) 1
}
source flow/load.tcl
read_db $build/final.odb
read_spef $build/final.spef
read_sdc $sdc_file
set handoff $build/handoff
file mkdir $handoff

# Write the mode's constraints as the timer reads them, or the corner's timing model and the
# abstract
if {$mode ne ""} {
  write_sdc -no_timestamp $handoff/${design}_$mode.sdc
} else {
  write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  }
}
