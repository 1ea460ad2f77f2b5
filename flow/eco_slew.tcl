# Slew round after the threshold swap round
# At a level whose timing ECO swaps flavours only (eco_rounds 0), no repair follows the route,
# and a net that the route draws well beyond its global route can end over the slew limit. A
# repair round would route every wire again and leave new detours.
#
# This round times the swap round's database on its extracted wires and sizes up the driver
# of each net that breaks the slew or capacitance limit, in place: only to a larger size of its
# own cell and flavour whose signal pins have the same shapes at the same places, so that
# every routed wire still lands on them, and only where the added width falls on free sites
# inside the cell's row and fence. It takes the smallest such size that mends the net without
# putting another pin over a limit. No wire changes, so no route follows, and the extraction
# that it reads (the swap round's, from the SWAP_FROM database) holds for the database that it
# writes. A driver without such a size keeps its cell and is listed. A route of only the sized
# cells' nets with the other wires kept did not serve (runs D3a and D3b).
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
set db [ord::get_db]

# Wires, places and the check at the end, shared with tests/eco_slew_damaged.tcl
source flow/eco_swap_check.tcl
source flow/eco_slew_check.tcl
set record [slew_record $block]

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

# The instance that drives the net of a violating pin, or "" for a port or an undriven net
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

# Shapes of a master's signal pins, relative to its origin
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shapes]
}

# Larger sizes of a cell in its own flavour whose signal pins match its own, smallest first
proc in_place_sizes {master_name} {
  global db
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $master_name -> family whole part suffix flavour]} {
    return {}
  }
  set drive [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
  set shapes [pin_shapes [$db findMaster $master_name]]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_property $lib_cell name]
    if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> other_family other_whole other_part]} {
      continue
    }
    if {$other_family ne $family || $other_part ne "" || $other_whole <= $drive || $name in $found} {
      continue
    }
    set master [$db findMaster $name]
    if {$master ne "NULL" && [pin_shapes $master] eq $shapes} {
      lappend found $name
    }
  }
  return [lsort -command {apply {{a b} {
    regexp {x([0-9]+)} $a -> x
    regexp {x([0-9]+)} $b -> y
    expr {$x == $y ? [string compare $a $b] : $x - $y}
  }}} $found]
}

# The location that keeps an instance's pins in place with a wider master, or "" where the
# added width does not fall on free sites of its row and fence
proc in_place_location {inst master} {
  global block
  set added [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  lassign [$inst getLocation] x y
  # Mirrored about the y axis, the pins count from the right edge
  if {[$inst getOrient] in {MY R180}} {
    set x [expr {$x - $added}]
  }
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set row_found 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x_max && [$box yMin] <= $y && [$box yMax] >= $y_max} {
      set row_found 1
      break
    }
  }
  if {!$row_found} {
    return ""
  }
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      return ""
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      return ""
    }
  }
  set region [$inst getRegion]
  if {$region ne "NULL"} {
    set inside 0
    foreach box [$region getBoundaries] {
      if {[$box xMin] <= $x && [$box xMax] >= $x_max && [$box yMin] <= $y && [$box yMax] >= $y_max} {
        set inside 1
      }
    }
    if {!$inside} {
      return ""
    }
  }
  return [list $x $y]
}

set before [limit_violators]
puts "eco: [llength $before] pins over the slew or capacitance limit: [lrange $before 0 19]"

# Size each violating net's driver in place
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
set sized 0
foreach driver $drivers {
  set inst [$block findInst $driver]
  set cell [get_cells $driver]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set net_pins {}
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend net_pins {*}[lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
    }
  }
  set mended ""
  foreach larger [in_place_sizes $master] {
    set place [in_place_location $inst [$db findMaster $larger]]
    if {$place eq ""} {
      puts "eco: $driver has no free sites for $larger"
      continue
    }
    replace_cell $cell [lindex [get_lib_cells */$larger] 0]
    $inst setLocation {*}$place
    set now [limit_violators]
    set on_net [lmap pin_name $now {expr {$pin_name in $net_pins ? $pin_name : [continue]}}]
    set new [lmap pin_name $now {expr {$pin_name ni $before ? $pin_name : [continue]}}]
    if {![llength $on_net] && ![llength $new]} {
      set mended $larger
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    $inst setLocation {*}$location
  }
  if {$mended ne ""} {
    puts "eco: $driver sized in place from $master to $mended"
    incr sized
  } else {
    puts "eco: $driver ($master) has no larger size in place that mends its nets"
    lappend left $driver
  }
}
set after [limit_violators]
puts "eco: $sized drivers sized in place; [llength $after] pins left over the limits: [lrange $after 0 19]"
if {[llength $left]} {
  puts "eco: left: $left"
}
check_placement -verbose
set resized [check_in_place $block $record]
puts "eco: the check finds $resized cells resized in place, every pin and wire where it stood"
write_db $build/eco_slewed.odb
