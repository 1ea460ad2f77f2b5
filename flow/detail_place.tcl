# Detailed placement
source flow/load.tcl
read_checkpoint repair_design

# Give each fence the buffers that placement and repair left inside it
# They were added on the fenced cells' nets, and the legalizer can't move them out.
set block [ord::get_db_block]
set added 0
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr added
      }
    }
  }
}
puts "detail_place: $added buffers joined the fences"

# Allow the long moves of repair buffers that were dropped onto an SRAM
detailed_placement -max_displacement {50 50}
optimize_mirroring
check_placement -verbose

write_db $build/placed.odb
