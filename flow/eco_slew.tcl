# Slew round after the threshold swap round
# The route leaves a few nets whose wires detour well beyond their global routes, and no
# repair round follows it at a level whose timing ECO swaps flavours only (eco_rounds 0): on
# T14 the net from u_frontend's INVx1 _77370_ to the output buffer of eng_pkt_time[11] read
# 382 and 392 ps against the 320 ps slew limit. A repair round would route every wire again,
# and its new detours leave new violations.
#
# This round times the swap round's database on its extracted wires, sizes up the driver of
# each net that breaks the slew or capacitance limit to the smallest size of its own cell and
# flavour that mends that net without breaking another pin's limit, places the sized cells
# with every other cell locked, and routes again only the nets on the sized cells' pins. With
# no violation it writes the swap round's database unchanged. It reads the swap round's
# extraction (SWAP_FROM names the routed database that it came from), which still holds for
# every net that this round does not touch.
set ::clock_tree_built 1
source flow/load.tcl
source flow/reference.tcl
set swap_from $::env(SWAP_FROM)
puts "eco: slew round on the eco_swapped database, with the $swap_from database's parasitics"
open_timed_stage eco_swapped eco_slew {
  foreach view_corner $corners {
    read_spef -corner $view_corner $build/$swap_from.spef
  }
}
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers

# Pins over the slew or capacitance limit at any loaded corner
# The count of each kind is checked against the timer's own, so that a line of the report that
# the pattern misses stops the round.
proc limit_violators {} {
  set pins {}
  foreach {kind counter} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
    # The body runs in with_output_to_variable's own scope, so it takes no variable
    with_output_to_variable report [list report_check_types -max_$kind -violators]
    set found {}
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} {
        if {$pin_name ni $found} {
          lappend found $pin_name
        }
      }
    }
    set count [sta::$counter]
    if {[llength $found] != $count} {
      error "eco: the $kind report names [llength $found] pins, and the timer counts $count violations"
    }
    foreach pin_name $found {
      if {$pin_name ni $pins} {
        lappend pins $pin_name
      }
    }
  }
  return $pins
}

# The net of a violating pin, and the instance that drives it, or "" for a port
proc driver_of {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
}

# Larger sizes of a cell in its own flavour, smallest first, without the kit's barred sizes
proc larger_sizes {master_name} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> family whole part suffix flavour]} {
    return {}
  }
  set drive [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_property $lib_cell name]
    if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> other_family other_whole other_part]} {
      continue
    }
    if {$other_family ne $family || $other_part ne ""} {
      continue
    }
    if {$other_whole > $drive && $name ni $found} {
      lappend found $name
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {x([0-9]+)} $a -> x
    regexp {x([0-9]+)} $b -> y
    expr {$x == $y ? [string compare $a $b] : $x - $y}
  }}} $found]
}

set before [limit_violators]
puts "eco: [llength $before] pins over the slew or capacitance limit: [lrange $before 0 19]"
if {![llength $before]} {
  puts "eco: the slew round changes nothing, since the swap round's wires meet the limits"
  write_db $build/eco_slewed.odb
  exit
}

# Size each violating net's driver
set drivers {}
set left {}
foreach pin_name $before {
  set driver [driver_of $pin_name]
  if {$driver eq ""} {
    lappend left $pin_name
  } elseif {$driver ni $drivers} {
    lappend drivers $driver
  }
}
set sized {}
foreach driver $drivers {
  set cell [get_cells $driver]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  set net_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend net_pins {*}[lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
    }
  }
  set mended 0
  foreach larger [larger_sizes $master] {
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    set now [limit_violators]
    set on_net [lmap pin_name $now {expr {$pin_name in $net_pins ? $pin_name : [continue]}}]
    set new [lmap pin_name $now {expr {$pin_name ni $before ? $pin_name : [continue]}}]
    if {![llength $on_net] && ![llength $new]} {
      set mended 1
      break
    }
  }
  if {$mended} {
    puts "eco: $driver sized from $master to $larger"
    lappend sized $driver
  } else {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    puts "eco: no larger size of $master mends the nets of $driver"
    lappend left $driver
  }
}
set after [limit_violators]
puts "eco: [llength $sized] drivers sized, [llength $after] pins left over the limits: [lrange $after 0 19]"
if {![llength $sized]} {
  write_db $build/eco_slewed.odb
  exit
}

# Place the sized cells with every other cell locked
global_route -start_incremental -allow_congestion
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $sized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement -max_displacement {20 5}
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets on the sized cells' pins
set rerouted {}
foreach driver $sized {
  foreach iterm [[$block findInst $driver] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco: routing again [llength $rerouted] nets: $rerouted"
global_route -end_incremental -allow_congestion

# Leave guides only on those nets, so that the router keeps every other wire as it is
# With the guides of every net kept, T14's route segfaulted as its first iteration started.
set cleared 0
foreach net [$block getNets] {
  if {[$net getName] ni $rerouted && [llength [$net getGuides]]} {
    $net clearGuides
    incr cleared
  }
}
puts "eco: guides cleared on $cleared nets"
detailed_route -output_drc $build/reports/eco_slew_drc.rpt -droute_end_iter 10 -verbose 1
check_placement -verbose

write_db $build/eco_slewed.odb
