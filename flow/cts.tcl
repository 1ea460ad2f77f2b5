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

# Give a leaf whose sinks stand on both sides of a macro a second buffer for the far side
# The tree builder clusters sinks by distance alone. In T9 the top's leaf clkbuf_leaf_222
# drove sinks 11 um west and 5 um east of u_regfile1, its buffer was legalized at the
# regfile's east edge, and the route across the regfile gave the western sinks 78.2 ps of
# clock slew at TT (S22), against a limit of 60. A level lists the macros in
# clock_split_masters. The second buffer takes the leaf's input, as the SRAM leaves below.
if {[info exists clock_split_masters]} {
  set split_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $clock_split_masters} {
      lappend split_boxes [$inst getBBox]
    }
  }
  set split 0
  set dbu [$block getDbUnitsPerMicron]
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]]} {
      continue
    }
    set output [[$leaf findITerm Y] getNet]
    foreach box $split_boxes {
      set west {}
      set east {}
      foreach term [$output getITerms] {
        if {[$term getInst] eq $leaf} {
          continue
        }
        lassign [[$term getInst] getLocation] x y
        if {$y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        if {$x < [$box xMin]} {
          lappend west $term
        } elseif {$x >= [$box xMax]} {
          lappend east $term
        }
      }
      if {[llength $west] == 0 || [llength $east] == 0} {
        continue
      }
      # The side with fewer sinks moves to the new buffer
      set moved $west
      set side west
      if {[llength $east] < [llength $west]} {
        set moved $east
        set side east
      }
      set name "clkbuf_split_$split"
      set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
      set net [odb::dbNet_create $block "clknet_split_$split"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach term $moved {
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        $term disconnect
        $term connect $net
      }
      set x [expr {$sum_x / [llength $moved]}]
      set y [expr {$sum_y / [llength $moved]}]
      if {$side eq "west"} {
        set x [expr {min($x, [$box xMin] - $dbu - [[$buffer getMaster] getWidth])}]
      } else {
        set x [expr {max($x, [$box xMax] + $dbu)}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      # The leaf's own buffer moves to the sinks that it keeps, on their side of the macro
      set kept [expr {$side eq "west" ? $east : $west}]
      set sum_x 0
      set sum_y 0
      foreach term $kept {
        lassign [[$term getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $kept]}]
      set y [expr {$sum_y / [llength $kept]}]
      if {$side eq "west"} {
        set x [expr {max($x, [$box xMax] + $dbu)}]
      } else {
        set x [expr {min($x, [$box xMin] - $dbu - [[$leaf getMaster] getWidth])}]
      }
      $leaf setLocation $x $y
      puts "cts: [$leaf getName] gives [llength $moved] sinks $side of a macro to $name"
      incr split
    }
  }
  puts "cts: $split leaves split at macros"
}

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
  # A level that keeps placement off the SRAM's pin edge sets the buffer beyond that strip
  # In T9 the top's regfile clock buffers were legalized into its strip, at the ends of rows
  # that the regfile cuts, where the top's ir run S22 read its worst VSS drop.
  if {[info exists sram_clock_clearance]} {
    set macro_box [[$clock_pin getInst] getBBox]
    set edge_clearance [expr {round($sram_clock_clearance * [$block getDbUnitsPerMicron])}]
    if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {[$macro_box xMax] + $edge_clearance}]
    } else {
      set x [expr {[$macro_box xMin] - $edge_clearance - [[$buffer getMaster] getWidth]}]
    }
  }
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
source flow/reference.tcl
if {[sdc_after_parasitics]} {
  estimate_parasitics -placement
  read_sdc $sdc_file
  record_reference cts
} else {
  read_sdc $sdc_file
  estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts.odb
