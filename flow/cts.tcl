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
      lappend sram_pins [list $clock_pin [$clock_pin getNet]]
      $clock_pin disconnect
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets

# Give every SRAM clock pin a leaf driver of its own, beside the nearest leaf of the tree
# A 25 fF SRAM pin on a shared leaf breaks the 60 ps clock slew limit. The new buffer takes
# the leaf's input, so the SRAM is clocked at about the registers' latency. Only leaves that
# the pin's own net reaches through buffers are taken, since the nearest leaf may sit behind
# a clock gate, which clocked five SRAMs of run R5 from gated clocks.
proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} {
        continue
      }
      if {[[$term getMTerm] getName] ne "A"} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      lappend pending $output
      if {[string match clkbuf* [$inst getName]]} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}
set tree_leaf_names [dict create]
foreach entry $sram_pins {
  set root [lindex $entry 1]
  if {![dict exists $tree_leaf_names $root]} {
    dict set tree_leaf_names $root [lmap inst [tree_leaves $root] {$inst getName}]
  }
}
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
foreach entry $sram_pins {
  lassign $entry clock_pin root
  set pin_box [$clock_pin getBBox]
  set nearest ""
  set best 1e30
  set own_leaves [dict get $tree_leaf_names $root]
  foreach leaf $leaves {
    if {[$leaf getName] ni $own_leaves} {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf of [$root getName] for [[$clock_pin getInst] getName]"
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
