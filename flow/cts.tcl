# Clock tree synthesis
source flow/load.tcl
read_checkpoint placed
set_dont_use $place_dont_use
set_routing_layers -signal $routing_layers -clock $clock_layers

# Estimate clock wires on the layer that carries the trunks
set_wire_rc -clock -layer $clock_wire_layer

# Take the SRAM clock pins off the net, so that the tree builder makes no macro tree
# With a macro tree the clock gates join the SRAMs on a short tree, and are clocked
# 150 ps before the registers that feed their enables.
set block [ord::get_db_block]
set db [ord::get_db]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin_name $sram_clock_pin {
      set clock_pin [$inst findITerm $pin_name]
      lappend sram_pins $clock_pin
      $clock_pin disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets

# Give every SRAM clock pin a leaf driver of its own, beside the nearest leaf of the tree
# A 25 fF SRAM pin on a shared leaf breaks the 60 ps clock slew limit. The new buffer takes
# the leaf's input, so the SRAM is clocked at about the registers' latency.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set drives_register 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$term getInst] getMaster] ne [$inst getMaster] && ![string match clkbuf* [[$term getInst] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    lappend leaves $inst
  }
}
set added 0
foreach clock_pin $sram_pins {
  set pin_box [$clock_pin getBBox]
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name "sram_clock_leaf_$added"
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net

  # Place the buffer in the channel that the pin faces, and give it that channel's fence
  # It stands 1.5 um clear of the SRAM edge and below the pin. Right at the pin, the router
  # found no path into it (DRT-0255).
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set clearance [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$pin_box xMax] >= [$box xMin] - 2000 && [$pin_box xMin] <= [$box xMax] + 2000 && \
          $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $buffer
        if {$x > ([$box xMin] + [$box xMax]) / 2} {
          set x [expr {[$box xMax] - [[$buffer getMaster] getWidth] - $clearance}]
        } else {
          set x [expr {[$box xMin] + $clearance}]
        }
        set y [expr {min($y - $clearance, [$box yMax] - 3000)}]
      }
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
puts "cts: $added SRAM clock pins on leaf drivers of their own"
global_connect

source flow/fences.tcl
join_fences cts
detailed_placement -max_displacement {50 50}
check_placement -verbose

# Time the tree with the port budgets at the mean arrival that it gives
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts.odb
