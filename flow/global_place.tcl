# Global placement
source flow/load.tcl
read_checkpoint pdn
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers

# Drop the synthesis buffers, since timing-driven placement sizes and buffers for itself
remove_buffers

# Buffer every port, so that each one sees a single driver or load
buffer_ports
source flow/padding.tcl
pad_input_buffers global_place

global_placement -timing_driven -routability_driven -density $place_density

# Put the buffers of the ports over the upper slices in the spine's top row, below their pins
# The placer left them in the channel between the upper slices, and the nets from there ran
# up the channel and along the die edge. Repair then buffered them over the slices, where
# legalization moved the new buffers up to 43 um into the channel (T7c, T7d), and a hold
# buffer so moved read 733 ps of slew. Each such net keeps its straight M7 wire over the
# slice and is left alone by repair, so its hold is mended behind the input buffer.
if {[info exists north_port_buffer] && $north_port_buffer ne ""} {
  set block [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set spine_top $die_top
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gxb_slice" && [$inst getOrient] eq "MX"} {
      set spine_top [expr {min($spine_top, [[$inst getBBox] yMin])}]
    }
  }
  set top_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $spine_top && ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
      set top_row $row
    }
  }
  set row_y [[$top_row getBBox] yMin]
  set strong [[ord::get_db] findMaster $north_port_buffer]
  set moved 0
  foreach port [$block getBTerms] {
    set pin_box [$port getBBox]
    set net [$port getNet]
    if {[$pin_box yMax] < $die_top || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[$port getIoType] eq "OUTPUT"} {
      $buffer swapMaster $strong
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    $buffer setOrient [$top_row getOrient]
    $buffer setLocation $x $row_y
    $net setDoNotTouch 1
    incr moved
  }
  puts "global_place: $moved port buffers moved below their pins"
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/global_place.odb
