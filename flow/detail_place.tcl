# Detailed placement
source flow/load.tcl
read_checkpoint repair_design

source flow/fences.tcl
join_fences detail_place
source flow/padding.tcl
pad_input_buffers detail_place
set block [ord::get_db_block]

# Allow the long moves of repair buffers that were dropped onto an SRAM
detailed_placement -max_displacement {50 50}
optimize_mirroring
check_placement -verbose

# Stop on a macro outside the core or on another macro
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "detail_place: macro [$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "detail_place: macro [$inst getName] overlaps $name"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Stop on a supply pin that no rail reaches
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/placed.odb
