# Record the port budget reference registers of a routed database opened in either order
# For tests/reference_check_bad.sh: opens build/LEVEL/REFERENCE_STAGE.odb with the parasitics
# of REFERENCE_SPEF at SS and FF, with the SDC read after them (REFERENCE_ORDER=parasitics,
# as the timed sessions of a level with sdc_after_parasitics do) or before them
# (REFERENCE_ORDER=sdc, as such sessions did before), and writes
# REFERENCE_DIR/reference_REFERENCE_SESSION.tsv.
set ::clock_tree_built 1
set ::env(CORNERS) {SS FF}
source flow/load.tcl
source flow/reference.tcl
set order $::env(REFERENCE_ORDER)
if {$order ni {parasitics sdc}} {
  error "reference_record: REFERENCE_ORDER is $order, not parasitics or sdc"
}
set reference_dir $::env(REFERENCE_DIR)
set spef $::env(REFERENCE_SPEF)
set session $::env(REFERENCE_SESSION)
read_db $build/$::env(REFERENCE_STAGE).odb
if {$order eq "parasitics"} {
  source $rc_script
  foreach view_corner $corners {
    read_spef -corner $view_corner $spef
  }
  read_sdc $sdc_file
} else {
  read_sdc $sdc_file
  source $rc_script
  foreach view_corner $corners {
    read_spef -corner $view_corner $spef
  }
}
record_reference $session
