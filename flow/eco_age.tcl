# Replay-age ECO on the slice's final database
# The run tree's build/gxb_slice is the ECO's folder, and ECO_FROZEN names the signed-off
# slice's folder, whose final database and synthesized netlist are read and never written.
set ::clock_tree_built 1
source flow/load.tcl
source flow/eco_age_netlist.tcl
set frozen $::env(ECO_FROZEN)
set db [ord::get_db]

# Open the signed-off slice's final database
read_db $frozen/final.odb
read_sdc $sdc_file
source $rc_script
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Drop the fill, which final.tcl places again
remove_fillers

# Record every cell's master and place, so that only new cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
puts "eco: [dict size $before] cells in the frozen database"

# Record every net's pins, so that a net whose pins end as they were keeps its wires
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins [[$term getInst] getName]/[[$term getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set frozen_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set frozen_pins [$net getName] [net_pins $net]
  }
}

# Read both netlists and number their nets
read_blif frozen $build/frozen.blif
read_blif patched $build/synth.blif

# Collect the endpoints of a netlist: register, clock gate and macro inputs, and outputs
proc endpoints {side} {
  global netlist
  set found {}
  foreach cell $netlist($side,cells) {
    set master $netlist($side,master,$cell)
    if {[cell_kind $master] ne "seq"} {
      continue
    }
    foreach pin $netlist($side,pins,$cell) {
      if {[pin_direction $master $pin] eq "INPUT"} {
        lappend found [list $cell $pin]
      }
    }
  }
  foreach output $netlist($side,outputs) {
    lappend found [list port $output]
  }
  return $found
}

# Find the endpoints whose function differs from the frozen netlist's
# Synthesis restructures logic far beyond the change, so equal structure proves an endpoint
# unchanged, and an endpoint whose simulation is equal counts as unchanged once yosys proves it.
set changed {}
set candidates {}
set exact 0
foreach endpoint [endpoints patched] {
  lassign $endpoint cell pin
  set frozen_net ""
  if {$cell eq "port"} {
    set patched_net $pin
    set frozen_net $pin
  } else {
    set patched_net $netlist(patched,net,$cell,$pin)
    if {[info exists netlist(frozen,net,$cell,$pin)]} {
      set frozen_net $netlist(frozen,net,$cell,$pin)
    }
  }
  set patched_id [net_id patched $patched_net]
  if {$frozen_net ne ""} {
    if {[net_id frozen $frozen_net] == $patched_id} {
      incr exact
      continue
    }
    if {[net_value frozen $frozen_net] == [net_value patched $patched_net]} {
      lappend candidates [list $frozen_net $patched_net [list $cell $pin $patched_id]]
      continue
    }
  }
  lappend changed [list $cell $pin $patched_id]
}
puts "eco: $exact endpoints of equal structure, [llength $candidates] of equal simulation, [llength $changed] changed"
set proven [prove_pairs [lmap candidate $candidates {lrange $candidate 0 1}] $build/reports/eco_age_endpoints]
set proven_pairs [dict create]
foreach pair $proven {
  dict set proven_pairs $pair 1
}
foreach candidate $candidates {
  if {![dict exists $proven_pairs [lrange $candidate 0 1]]} {
    lappend changed [lindex $candidate 2]
  }
}
puts "eco: [llength $changed] endpoints changed"

# Find the database net of a frozen function, from a gate of the frozen netlist that the
# database still holds
proc frozen_db_net {id} {
  global frozen_nets netlist block
  if {![info exists frozen_nets($id)]} {
    return ""
  }
  foreach driver $frozen_nets($id) {
    lassign $driver cell pin
    set inst [$block findInst [db_name $cell]]
    if {$inst ne "NULL" && [cell_function [[$inst getMaster] getName]] eq \
        [cell_function $netlist(frozen,master,$cell)]} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  return ""
}

# Index the frozen nets by structure, gates that are no buffers first, and by simulation
set frozen_logic {}
foreach name [array names netlist frozen,driver,*] {
  set net [string range $name 14 end]
  lassign $netlist(frozen,driver,$net) cell pin
  if {$cell in {port const}} {
    continue
  }
  set kind [cell_kind $netlist(frozen,master,$cell)]
  if {$kind in {logic inv}} {
    lappend frozen_nets([net_id frozen $net]) [list $cell $pin]
    lappend frozen_logic $net
  }
}
foreach net $frozen_logic {
  set value [net_value frozen $net]
  if {[frozen_db_net [net_id frozen $net]] eq ""} {
    continue
  }
  if {![info exists frozen_by_value($value)] || \
      [net_depth frozen $net] < [net_depth frozen $frozen_by_value($value)]} {
    set frozen_by_value($value) $net
  }
}
foreach name [array names net_ids patched,*] {
  set net [string range $name 8 end]
  if {![info exists netlist(patched,driver,$net)]} {
    continue
  }
  lassign $netlist(patched,driver,$net) cell pin
  if {$cell ni {port const} && [cell_kind $netlist(patched,master,$cell)] in {logic inv} && \
      ![info exists patched_driver($net_ids($name))]} {
    set patched_driver($net_ids($name)) [list $cell $pin]
  }
}

# Match the changed endpoints' cones with frozen nets, from each endpoint towards the registers
# A net of equal structure is taken as it is. A net whose simulation equals a frozen net's
# is a candidate, and a candidate that fails its proof is copied, and its inputs are matched
# in the next round. A frozen net that lies more gates deep than the patched one is not
# taken: the frozen logic was mapped for other endpoints, and a deep net of it with the new
# gates behind read -627 ps of setup on placement estimates, where the patched netlist keeps
# the arbitration loop's margin.
set matched [dict create]
set refused [dict create]
set visited [dict create]
set frontier {}
foreach endpoint $changed {
  lassign $endpoint cell pin id
  lappend frontier [expr {$cell eq "port" ? $pin : $netlist(patched,net,$cell,$pin)}]
}
for {set round 1} {[llength $frontier] > 0} {incr round} {
  set candidates {}
  set stack $frontier
  set frontier {}
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set id [net_id patched $net]
    if {[dict exists $visited $id]} {
      continue
    }
    dict set visited $id 1
    if {[lindex $id_keys($id) 0] in {port seq const} || [frozen_db_net $id] ne ""} {
      continue
    }
    set value [net_value patched $net]
    if {![dict exists $refused $id] && [info exists frozen_by_value($value)] && \
        [net_depth frozen $frozen_by_value($value)] <= [net_depth patched $net]} {
      lappend candidates [list $frozen_by_value($value) $net]
      continue
    }
    lassign $patched_driver($id) cell output
    foreach pin $netlist(patched,pins,$cell) {
      if {[pin_direction $netlist(patched,master,$cell) $pin] eq "INPUT"} {
        lappend stack $netlist(patched,net,$cell,$pin)
      }
    }
  }
  if {[llength $candidates] == 0} {
    break
  }
  set proven [prove_pairs $candidates $build/reports/eco_age_cones_$round]
  set proven_pairs [dict create]
  foreach pair $proven {
    dict set proven_pairs $pair 1
    dict set matched [net_id patched [lindex $pair 1]] [lindex $pair 0]
  }
  foreach pair $candidates {
    if {![dict exists $proven_pairs $pair]} {
      set id [net_id patched [lindex $pair 1]]
      dict set refused $id 1
      dict unset visited $id
      lappend frontier [lindex $pair 1]
    }
  }
  puts "eco: cone round $round matched [llength $proven] of [llength $candidates] nets"
}

# Name new cells and nets apart from the flow's own
set added_cells {}
set added_count 0
proc new_name {kind} {
  global added_count
  incr added_count
  return eco_age_${kind}_$added_count
}

proc new_net {} {
  global block
  return [odb::dbNet_create $block [new_name net]]
}

proc new_cell {master_name name} {
  global db block added_cells
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco: could not create $name ($master_name)"
  }
  lappend added_cells $name
  return $inst
}

# Nets whose pins change lose their wires before routing
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] 1
  }
}

# Create the registers, clock gates and macros that the frozen netlist lacks
set new_registers {}
foreach cell $netlist(patched,cells) {
  set master $netlist(patched,master,$cell)
  if {[cell_kind $master] ne "seq" || [$block findInst [db_name $cell]] ne "NULL"} {
    continue
  }
  set inst [new_cell $master [db_name $cell]]
  lappend new_registers $cell
  foreach pin $netlist(patched,pins,$cell) {
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      [$inst findITerm $pin] connect [new_net]
    }
  }
}
puts "eco: [llength $new_registers] registers added"

# Find or build the database net of a numbered function
# A net of the frozen netlist with the same number is taken where its driver is still in the
# database; otherwise the patched netlist's gate is copied and its inputs are found alike.
proc realize {id} {
  global realized id_keys matched netlist block
  if {[info exists realized($id)]} {
    return $realized($id)
  }
  set key $id_keys($id)
  set net ""
  switch -- [lindex $key 0] {
    port {
      set bterm [$block findBTerm [lindex $key 1]]
      if {$bterm eq "NULL"} {
        error "eco: port [lindex $key 1] is not in the database"
      }
      set net [$bterm getNet]
    }
    seq {
      lassign $key kind cell pin
      set inst [$block findInst [db_name $cell]]
      if {$inst eq "NULL"} {
        error "eco: register $cell is not in the database"
      }
      set term [$inst findITerm $pin]
      set net [$term getNet]
      if {$net eq "NULL"} {
        set net [new_net]
        $term connect $net
      }
    }
    const {
      set net "const[lindex $key 1]"
    }
    default {
      if {[dict exists $matched $id]} {
        set net [realize [net_id frozen [dict get $matched $id]]]
      } else {
        set net [frozen_db_net $id]
      }
      if {$net eq ""} {
        set net [copy_gate $id]
      }
    }
  }
  set realized($id) $net
  return $net
}

# Copy the patched netlist's gate of a numbered function into the database
proc copy_gate {id} {
  global patched_driver netlist db
  if {![info exists patched_driver($id)]} {
    error "eco: no gate of the patched netlist drives function $id"
  }
  lassign $patched_driver($id) cell output
  set master $netlist(patched,master,$cell)
  set inst [new_cell $master [new_name cell]]
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    connect_input $inst $pin [realize [net_id patched $netlist(patched,net,$cell,$pin)]]
  }
  set net [new_net]
  [$inst findITerm $output] connect $net
  return $net
}

# Connect an input to a net, or to a tie cell of its own
set connections {}
proc connect_input {inst pin net} {
  global tie_low tie_high connections
  if {$net in {const0 const1}} {
    lassign [expr {$net eq "const0" ? $tie_low : $tie_high}] master tie_pin
    set tie [new_cell $master [new_name tie]]
    set net [new_net]
    [$tie findITerm $tie_pin] connect $net
  } else {
    lappend connections [list [$inst getName] $pin]
  }
  [$inst findITerm $pin] connect $net
  touch $net
}

# Rewire each changed endpoint to its new cone
# Clock pins wait for the new cells' places, since they take the nearest clock leaf.
set sweep {}
set clock_pins {}
foreach endpoint $changed {
  lassign $endpoint cell pin id
  if {$cell eq "port"} {
    set bterm [$block findBTerm $pin]
    set port_net [$bterm getNet]
    set driver [$port_net getFirstOutput]
    set net [realize $id]
    # Drive the port from its port buffer, or from a new buffer
    if {$driver ne "NULL" && [cell_kind [[[$driver getInst] getMaster] getName]] eq "buf" && \
        [lsearch -exact $netlist(frozen,cells) [[$driver getInst] getName]] < 0} {
      set term [[$driver getInst] findITerm A]
      lappend sweep [[$term getNet] getName]
      touch [$term getNet]
      $term disconnect
      connect_input [$driver getInst] A $net
    } else {
      if {$driver ne "NULL"} {
        $driver disconnect
        lappend sweep [$port_net getName]
      }
      set buffer [new_cell [lindex $buffer_cell 0] [new_name port]]
      connect_input $buffer A $net
      [$buffer findITerm Y] connect $port_net
    }
    touch $port_net
    continue
  }
  set inst [$block findInst [db_name $cell]]
  set term [$inst findITerm $pin]
  if {[string match -nocase *clk $pin]} {
    lappend clock_pins [list $inst $pin $id]
    continue
  }
  set old_net [$term getNet]
  set net [realize $id]
  if {$old_net eq $net} {
    continue
  }
  if {$old_net ne "NULL"} {
    lappend sweep [$old_net getName]
    touch $old_net
    $term disconnect
  }
  connect_input $inst $pin $net
}

# Take registers that the patched netlist dropped out of their scan chains
set removed {}
foreach cell $netlist(frozen,cells) {
  if {[info exists netlist(patched,master,$cell)] || [cell_kind $netlist(frozen,master,$cell)] ne "seq"} {
    continue
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL"} {
    continue
  }
  set scan_in [$inst findITerm SI]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {$scan_in ne "NULL" && [[$load getMTerm] getName] eq "SI" && [$load getInst] ne $inst} {
        touch [$load getNet]
        $load disconnect
        $load connect [$scan_in getNet]
        touch [$scan_in getNet]
      }
    }
  }
  lappend removed [$inst getName]
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend sweep [[$term getNet] getName]
      touch [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# Sweep the gates that drive nothing, and their nets
# A gate is dead when none of its outputs has a load or a port. Registers, macros and
# physical cells stay. The queue holds names, since a destroyed object must not be touched.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach term [$net getITerms] {
    if {[$term isInputSignal] || [$term getIoType] eq "INOUT"} {
      return 1
    }
  }
  return 0
}

set pending $sweep
set swept 0
while {[llength $pending] > 0} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [has_load $net]} {
    continue
  }
  set drivers {}
  foreach term [$net getITerms] {
    lappend drivers [[$term getInst] getName]
  }
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    if {[cell_kind [[$inst getMaster] getName]] in {seq physical}} {
      continue
    }
    set dead 1
    set inputs {}
    foreach term [$inst getITerms] {
      set term_net [$term getNet]
      if {$term_net eq "NULL" || [$term_net isSpecial]} {
        continue
      }
      if {[$term isOutputSignal] && [has_load $term_net]} {
        set dead 0
      }
      if {[$term isInputSignal]} {
        lappend inputs [$term_net getName]
      }
    }
    if {!$dead} {
      continue
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    incr swept
    foreach input $inputs {
      touch [$block findNet $input]
      lappend pending $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $added_cells] cells added, $swept gates swept, [expr {[llength $removed] - $swept}] registers removed"

# Place each new cell at the mean of the placed cells that it connects to
# Clock and scan-enable nets reach the whole slice, so nets of more than 32 pins don't count.
# A cell next to new cells only takes its place once they have one.
proc neighbour_mean {inst located} {
  global before
  set sum_x 0
  set sum_y 0
  set count 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $located $other_name]} {
        lassign [dict get $located $other_name] x y
      } elseif {[dict exists $before $other_name]} {
        set box [$other_inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $added_cells
set located [dict create]
for {set pass 0} {$pass < 50 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach name $unplaced {
    set place [neighbour_mean [$block findInst $name] $located]
    if {$place eq ""} {
      lappend waiting $name
    } else {
      dict set located $name $place
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    break
  }
  set unplaced $waiting
}

# Pull each new cell to the mean of all its neighbours, the new ones at their latest places
# A cell placed first by its frozen neighbours alone can stand far from the new cells that it
# drives: the first placement of the patch left 455 new nets over 40 um, up to 133 um for
# two pins.
for {set pass 0} {$pass < 20} {incr pass} {
  set relaxed [dict create]
  dict for {name place} $located {
    set mean [neighbour_mean [$block findInst $name] $located]
    dict set relaxed $name [expr {$mean eq "" ? $place : $mean}]
  }
  set located $relaxed
}
set core [$block getCoreArea]
foreach name $unplaced {
  puts "eco: $name connects to no placed cell, and starts at the core's centre"
  dict set located $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
dict for {name place} $located {
  set inst [$block findInst $name]
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Let new cells join the fences that they stand in, and legalize them around the locked
# frozen cells
# join_fences also takes frozen buffers whose loads stand in one fence, so the frozen cells
# get their own groups back and only new cells join.
source flow/fences.tcl
proc join_new_cells {} {
  global block before
  set groups [dict create]
  foreach inst [$block getInsts] {
    dict set groups [$inst getName] [$inst getGroup]
  }
  join_fences eco
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getGroup] ne [dict get $groups $name]} {
      [$inst getGroup] removeInst $inst
    }
  }
}

proc lock_frozen {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize {} {
  join_new_cells
  set locked [lock_frozen]
  detailed_placement -max_displacement {50 50}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Tap each frozen signal at the nearest net of its buffer tree
# A frozen register, port or gate may drive its loads through a tree of buffers. Each new load
# takes the tree's net whose driver is nearest, and never a port's own net, which keeps its
# port buffer as its only load. The tree is walked from its root, so that a load tapped before
# global placement can move to another branch after it.
proc tree_root {net} {
  global before
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![dict exists $before [$inst getName]] || [cell_kind [[$inst getMaster] getName]] ne "buf"} {
      return $net
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

proc buffer_tree {net} {
  global before
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach term [[lindex $tree $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [dict exists $before [$inst getName]] && \
          [cell_kind [[$inst getMaster] getName]] eq "buf"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} {
          lappend tree $output
        }
      }
    }
  }
  return $tree
}

proc tap_trees {} {
  global block connections
  set trees [dict create]
  set tapped 0
  foreach connection $connections {
    lassign $connection name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [string match eco_age_* [$net getName]]} {
      continue
    }
    set root [tree_root $net]
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [buffer_tree $root]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach member [dict get $trees [$root getName]] {
      set driver [$member getFirstOutput]
      if {[llength [$member getBTerms]] > 0 || $driver eq "NULL"} {
        continue
      }
      set driver_box [[$driver getInst] getBBox]
      set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + \
        abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    if {$best ne "" && $best ne $net} {
      $term disconnect
      $term connect $best
      touch $net
      touch $best
      incr tapped
    }
  }
  puts "eco: $tapped loads tapped further down their buffer trees"
}

# Report the half-perimeter wire of the new cells' nets, the clock and reset trees aside
proc report_spread {stage} {
  global added_cells block dbu
  set nets [dict create]
  foreach name $added_cells {
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 32} {
        dict set nets [$net getName] $net
      }
    }
  }
  set total 0.0
  set long 0
  set worst 0.0
  set lengths {}
  dict for {name net} $nets {
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set total [expr {$total + $length}]
    set worst [expr {max($worst, $length)}]
    if {$length > 40} {
      incr long
    }
    lappend lengths [list $name $length]
  }
  puts [format "eco: %s, %d nets of new cells have %.0f um of half-perimeter wire, %d over 40 um, the longest %.1f um" \
    $stage [dict size $nets] $total $long $worst]
  foreach entry [lrange [lsort -real -decreasing -index 1 $lengths] 0 4] {
    puts [format "eco: %s, %s spans %.1f um" $stage {*}$entry]
  }
}

# Spread the new cells by global placement from there, around the locked frozen cells
# At their neighbours' means alone, the patch's new nets came to 66,444 um of half-perimeter
# wire, and detailed routing still had 107,463 markers after two passes. The global placer
# took the new nets to 38,827 um. It stops (GPL-0304) on a fence with no movable cell, and the
# cells then keep their means.
tap_trees
report_spread "at their neighbours' means"
join_new_cells
set locked [lock_frozen]
if {[catch {global_placement -skip_initial_place -density $place_density} message]} {
  puts "eco: global placement of the new cells failed, and they keep their means: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
tap_trees
report_spread "after global placement"

# Clock each new register from the nearest leaf net that clocks a frozen register alike
# A register takes a leaf of frozen registers, and a clock gate a leaf of frozen clock gates.
# The gates' leaves stand a level up the tree: A6 clocked three new pick registers from them,
# 145 ps before the mean of the slice's port registers, and signoff run S23 failed their port
# skew (144.9 ps against 58.8 ps).
set sinks [dict create]
foreach cell $netlist(frozen,cells) {
  set master $netlist(frozen,master,$cell)
  if {[cell_kind $master] ne "seq" || ![info exists netlist(frozen,net,$cell,CLK)]} {
    continue
  }
  set inst [$block findInst [db_name $cell]]
  if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend sinks [list [net_id frozen $netlist(frozen,net,$cell,CLK)] [string match ICG* $master]] \
    [list [$box xMin] [$box yMin] [[[$inst findITerm CLK] getNet] getName]]
}
foreach clock_pin $clock_pins {
  lassign $clock_pin inst pin id
  set net ""
  set gate [string match ICG* [[$inst getMaster] getName]]
  set key [list $id $gate]
  if {![dict exists $sinks $key]} {
    set key [list $id [expr {!$gate}]]
  }
  if {[dict exists $sinks $key]} {
    lassign [$inst getLocation] x y
    set best ""
    foreach sink [dict get $sinks $key] {
      lassign $sink sink_x sink_y sink_net
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set net [$block findNet $sink_net]
      }
    }
  } else {
    set net [realize $id]
  }
  set term [$inst findITerm $pin]
  if {[$term getNet] ne "NULL"} {
    touch [$term getNet]
    $term disconnect
  }
  connect_input $inst $pin $net
  puts "eco: [$inst getName]/$pin clocked from [$net getName]"
}

# Legalize the new cells around the locked frozen ones
legalize

# Repair the new logic, with the untouched frozen nets and the frozen cells away from the
# change held
# Frozen cells on a changed net stay free, since a buffer in front of a held load stops the
# repair (RSZ-3006). Of their resizes, only those that keep the footprint (a threshold swap)
# are kept. The repair may swap cells to SLVT, as the slice's timing ECO does. A frozen cell
# whose resize was undone is held in later rounds, so that the repair buffers its new loads
# instead: in A3 each round's slack fell by 60 to 90 ps once 21 to 30 such resizes were undone.
set fixed_size [dict create]
proc repair_new_logic {stage hold} {
  global block before touched db place_dont_use setup_margin added_cells removed fixed_size
  set held {}
  dict for {name flag} $fixed_size {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set free 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [dict exists $touched [[$term getNet] getName]]} {
        set free 1
      }
    }
    if {!$free} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
  puts "eco: $stage, before repair"
  report_worst_slack -max
  report_worst_slack -min
  # Repair may buffer a held net's loads too, and then stops on a held load (RSZ-3006), as on
  # R16's net4858 in A6. The error names no net to the script, so the frozen cells are freed
  # and the repair runs again; the footprint changes of frozen cells are undone below.
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    if {$message ne "RSZ-3006"} {
      error $message
    }
    set freed 0
    foreach object $held {
      if {[string match *dbInst* $object]} {
        $object setDoNotTouch 0
        incr freed
      }
    }
    puts "eco: $stage, repair stopped on a held load, and runs again with $freed frozen cells freed"
    repair_design -slew_margin 20 -cap_margin 20
  }
  if {[catch {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      -skip_buffer_removal} message]} {
    puts "eco: $stage, setup repair stopped: $message"
  }
  repair_timing -hold -hold_margin $hold -max_buffer_percent 5
  puts "eco: $stage, after repair"
  report_worst_slack -max
  report_worst_slack -min
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Undo the frozen cells' resizes that change a footprint
  set swapped 0
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set frozen_master [$db findMaster [lindex [dict get $before $name] 0]]
    if {$master eq [$frozen_master getName]} {
      continue
    }
    if {[[$inst getMaster] getWidth] == [$frozen_master getWidth]} {
      incr swapped
    } else {
      $inst swapMaster $frozen_master
      dict set fixed_size $name 1
      incr reverted
    }
  }
  puts "eco: $stage, $swapped frozen cells swapped threshold, $reverted resizes of frozen cells undone"
  set lost 0
  set swept_names [dict create]
  foreach name $removed {
    dict set swept_names $name 1
  }
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL" && ![dict exists $swept_names $name]} {
      puts "eco: the repair removed frozen cell $name"
      incr lost
    }
  }
  if {$lost > 0} {
    error "eco: the repair removed $lost frozen cells"
  }

  # Count the repair's cells as new, touch their nets, and legalize them
  set known [dict create]
  foreach name $added_cells {
    dict set known $name 1
  }
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![dict exists $known $name]} {
      lappend added_cells $name
      incr count
      foreach term [$inst getITerms] {
        touch [$term getNet]
      }
    }
  }
  puts "eco: $stage, repair added $count cells"
  legalize
  check_placement -verbose
}

estimate_parasitics -placement
repair_new_logic "on placement estimates" $hold_margin

# Check that no frozen cell moved
proc check_frozen_places {} {
  global block before
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      puts "eco: frozen cell $name moved"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved frozen cells moved"
  }
}
check_frozen_places

report_spread "after legalization"

# Collect the changed nets: those whose pins changed, and every net of a new cell
foreach name $added_cells {
  foreach term [[$block findInst $name] getITerms] {
    touch [$term getNet]
  }
}
set unchanged 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [dict exists $frozen_pins $name] && [net_pins $net] eq [dict get $frozen_pins $name]} {
    dict unset touched $name
    incr unchanged
  }
}
puts "eco: $unchanged touched nets end with their frozen pins and keep their wires"
set frozen_changed 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr frozen_changed
  }
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr kept
  }
}
puts "eco: [dict size $touched] nets changed, $frozen_changed of them routed frozen nets, $kept nets keep their wires"

# Route the changed nets globally in the room that the kept wires leave
# The global router routes only the nets without wires, and takes the kept wires for
# obstructions. An incremental route started on the frozen database kept the changed nets'
# guides of the frozen route, since their pins lay in the same global cells, and routed none.
# With 5 congestion iterations, 120 global cells were left over capacity; 50 cleared them all.
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/eco_age_congestion.rpt

# Time the changed nets on their global routes and the kept nets on their extracted wires
# Extraction writes no parasitics for a net without wires, and the global routes cover only
# those nets, so the two files hold every net once. They are merged into one file a corner,
# because a second read_spef for a corner drops the nets of the first: A2 was timed with no
# wire on any kept net, clock nets included. The estimate writes fF and kOhm, the extraction
# pF and Ohm.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_age_kept.spef
proc merge_parasitics {kept global merged} {
  set out [open $merged w]
  set in [open $kept]
  fcopy $in $out
  close $in
  set in [open $global]
  set section ""
  while {[gets $in line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set section net
      set scale 1e-3
    } elseif {$line in {*CONN *CAP *RES *END}} {
      set section $line
      set scale [dict get {*CONN 0 *CAP 1e-3 *RES 1e3 *END 0} $line]
    }
    if {$section eq ""} {
      continue
    }
    if {$scale != 0 && [regexp {^(.*\s)(\S+)\s*$} $line -> head value] && [string is double -strict $value]} {
      set line "$head[expr {$value * $scale}]"
    }
    if {$section eq "net"} {
      set scale 0
    }
    puts $out $line
  }
  close $in
  close $out
}
proc estimate_global {stage} {
  global build corners
  estimate_parasitics -global_routing -spef_file $build/eco_age_global.spef
  foreach view_corner $corners {
    merge_parasitics $build/eco_age_kept.spef $build/eco_age_global_$view_corner.spef \
      $build/eco_age_$view_corner.spef
    read_spef -corner $view_corner $build/eco_age_$view_corner.spef
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $stage $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
estimate_global "on global routes"

# Hold the arbitration loop to its own slack in the repair
# Paths between the banks' registers must keep 100 ps of setup slack, so for the repair alone
# they get a maximum delay of the clock period less that slack. With the setup margin on top,
# the repair aims at 140 ps, since A1 lost 34 ps on the loop from global to detailed routes.
set bank_registers {}
foreach cell [all_registers -cells] {
  if {[string match gen_bank* [get_full_name $cell]]} {
    lappend bank_registers $cell
  }
}
set bank_data_pins [get_pins -quiet -filter "direction == input && is_clock == 0" -of_objects $bank_registers]
set_max_delay [expr {$clock_period - 100}] -from $bank_registers -to $bank_data_pins

# Repair the changed nets three times on their global routes, and route them again after each
# A1's worst net read 45.0 fF on its global route and 44.1 fF routed, where the placement
# estimate read 19.8 fF, so slew is repaired here. A round does not see what its undone
# resizes cost, so the next round starts from the new routes. In A4 the third changed nothing.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental -allow_congestion
  repair_new_logic "on global routes, round $round" $hold_margin
  check_frozen_places
  # The rounds write no congestion report: in A7 the third round's write stopped the stage
  # with ODB-0269, naming an unreadable file in place of the report's
  global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
  estimate_global "after repair on global routes, round $round"
}

# Give the loop the clock period back as its maximum delay, which times it as the clock does
# unset_path_exceptions on these lists did not end within ten minutes.
set_max_delay $clock_period -from $bank_registers -to $bank_data_pins
global_connect
report_spread "after repair on global routes"
estimate_global "on global routes, final"
report_check_types -max_slew -max_capacitance -violators

# Record the change
set report [open $build/reports/eco_age.rpt w]
puts $report "endpoints changed [llength $changed]"
foreach endpoint $changed {
  puts $report "  changed [lindex $endpoint 0]/[lindex $endpoint 1]"
}
set added_masters [dict create]
foreach name $added_cells {
  dict incr added_masters [[[$block findInst $name] getMaster] getName]
}
puts $report "cells added [llength $added_cells]"
dict for {master count} $added_masters {
  puts $report "  added $count $master"
}
puts $report "registers added [llength $new_registers]"
foreach cell $new_registers {
  puts $report "  register $cell"
}
puts $report "cells removed [llength $removed]"
foreach name $removed {
  puts $report "  removed $name"
}
puts $report "nets changed [dict size $touched]"
close $report
set cell_list [open $build/reports/eco_age_cells.txt w]
puts $cell_list [join $added_cells \n]
close $cell_list

# Write the exceptions of the ECO level's [frozen] table: the swept cells, and the added
# registers, which the clock tree check counts
set fragment [open $build/reports/eco_age_frozen.toml w]
puts $fragment "except = \["
foreach name [lsort [concat $removed [lmap cell $new_registers {db_name $cell}]]] {
  puts $fragment "  \"[string map {\\ \\\\} $name]\","
}
puts $fragment "\]"
close $fragment

write_db $build/eco_placed.odb
