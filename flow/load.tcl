# Session setup

set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/config/$level.tcl
file mkdir $build/reports
set_thread_count $::env(NUM_THREADS)

# Time the flow in its own mode unless a script asks for another
if {![info exists ::env(SDC_MODE)]} {
  set ::env(SDC_MODE) flow
}

# Read the kit and the hardened blocks at one corner, or at each corner that CORNERS lists
source $platform_dir/liberty_suppressions.tcl
set corner SS
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corners [list $corner]
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  set corner [lindex $corners 0]
}
foreach view_corner $corners {
  set corner_option {}
  if {[llength $corners] > 1} {
    set corner_option [list -corner $view_corner]
  }
  foreach lib $liberty($view_corner) {
    read_liberty {*}$corner_option $lib
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $macro_lib($macro)
  }
  foreach block $blocks {
    read_liberty {*}$corner_option build/$block/views/${block}_$view_corner.lib
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $macro_lef($macro)
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
}

# Open a stage's checkpoint with its constraints and wire model
proc read_checkpoint {stage} {
  global build sdc_file rc_script
  read_db $build/$stage.odb
  read_sdc $sdc_file
  source $rc_script
}
