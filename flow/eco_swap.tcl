# Threshold swap round on the routed wires
# A level's last timing ECO round swaps threshold flavours only. The kit's L, R and SL
# flavours of a cell have the same outline, pins and obstructions and differ in their
# threshold layers alone, so every routed wire stays valid and no route follows: the round's
# timing on the extracted wires is the final database's. A round that adds or resizes cells
# routes every wire again, an hour at the top, and the new wires took back 30 to 75 ps of
# what each repair had estimated (R16: -65.4, -46.6 and -5.9 ps routed after repairs that
# read +30 ps).
#
# The wires are extracted in a session of their own (eco_extract.tcl), since
# extract_parasitics drops the router's patches from the session's database, which this
# round writes out. The swaps are plain swaps of the master, which keep every wire and the
# extracted parasitics. The resizer's threshold swap (repair_timing -sequence vt_swap) works
# through the incremental global router, which routes the nets of each swapped cell again on
# global routes and drops their wires: A11's first database lacked the wires of 9 nets,
# which signoff run S27 found open, and its timing on the global routes read +5.4 ps where
# the extracted wires read -1.7 ps.
#
# SWAP_FROM names the routed database and SWAP_OUT the database written.
set ::clock_tree_built 1
source flow/load.tcl
set swap_from $::env(SWAP_FROM)
set swap_out $::env(SWAP_OUT)
puts "eco: threshold swap round from the $swap_from database"
source flow/reference.tcl
open_timed_stage $swap_from eco_swap {
  foreach view_corner $corners {
    read_spef -corner $view_corner $build/$swap_from.spef
  }
}
set block [ord::get_db_block]
set swap_margin 5
if {[info exists eco_swap_margin]} {
  set swap_margin $eco_swap_margin
}

proc swap_report {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: %s the swaps setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $when $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

# Flavours, wires and the check at the end, shared with tests/eco_swap_damaged.tcl
source flow/eco_swap_check.tcl

# The SL master of the same cell
proc faster_master {inst} {
  set flavour [flavour_of [[$inst getMaster] getName]]
  if {$flavour eq "" || [lindex $flavour 1] eq "SL"} {
    return NULL
  }
  return [[ord::get_db] findMaster [lindex $flavour 0]_ASAP7_75t_SL]
}
# The next slower flavour: SL to L, L to R
proc slower_master {inst} {
  set flavour [flavour_of [[$inst getMaster] getName]]
  if {$flavour eq "" || [lindex $flavour 1] eq "R"} {
    return NULL
  }
  set slower [dict get {SL L L R} [lindex $flavour 1]]
  return [[ord::get_db] findMaster [lindex $flavour 0]_ASAP7_75t_$slower]
}

# The cells that drive the pins of each path found, and each path's endpoint and slack, read
# in full before any other query of the timer, since a query between two path ends of one
# search stopped the session with a segfault
proc path_cells {args} {
  set found {}
  foreach path_end [find_timing_paths {*}$args] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne ""} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] $cells]
  }
  return $found
}
proc endpoint_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

lassign [swap_report before] setup_before hold_before slew_before capacitance_before
set instances [llength [$block getInsts]]
set before [swap_record $block]
# The setup swaps may take hold down to the level's hold margin for the swaps, and no lower
# than it stood; the hold swaps raise it to that margin where they can
set hold_floor [expr {min($hold_before, $eco_swap_hold_margin)}]

# Setup: each failing path's cells take their SL flavour one at a time, and keep it when the
# path's slack rises and hold stays above the floor, until the path meets the margin
set setup_swaps 0
set given_up [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set failing [path_cells -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$swap_margin - 0.01}]]
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint slack cells
    if {[dict exists $given_up $endpoint]} {
      continue
    }
    set pin [endpoint_pin $endpoint]
    set slack_now [get_property $pin slack_max]
    if {$slack_now >= $swap_margin} {
      continue
    }
    set kept 0
    set tried 0
    set no_gain 0
    set hold_low 0
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set faster [faster_master $inst]
      if {$faster eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      incr tried
      $inst swapMaster $faster
      set slack_after [get_property $pin slack_max]
      if {$slack_after <= $slack_now} {
        incr no_gain
        $inst swapMaster $old
        continue
      }
      if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
        incr hold_low
        $inst swapMaster $old
        continue
      }
      set slack_now $slack_after
      incr kept
      if {$slack_now >= $swap_margin} {
        break
      }
    }
    if {$kept == 0} {
      puts [format "eco: %s left at %.1f ps: %d cells on its path, %d swaps tried, %d gained nothing, %d took hold below %.1f ps" \
        $endpoint $slack_now [llength [lsort -unique $cells]] $tried $no_gain $hold_low $hold_floor]
      dict set given_up $endpoint 1
      continue
    }
    incr setup_swaps $kept
    incr changed
  }
  puts [format "eco: setup pass %d, %d paths below %.1f ps, %d mended, worst %.1f ps" $pass \
    [llength $failing] $swap_margin $changed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$changed == 0} {
    break
  }
}
puts "eco: $setup_swaps cells swapped to SL for setup, [dict size $given_up] endpoints left as they were"

# Hold: where hold stands below the margin, each failing path's cells take the next
# slower flavour one at a time, and keep it when the path's hold slack rises and setup stays
# at or above the margin, or where it stood
set hold_target $eco_swap_hold_margin
set hold_swaps 0
set hold_left 0
for {set pass 1} {$pass <= 20} {incr pass} {
  set failing [path_cells -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max [expr {$hold_target - 0.01}]]
  if {$failing eq ""} {
    break
  }
  set changed 0
  foreach entry $failing {
    lassign $entry endpoint slack cells
    if {[dict exists $given_up hold,$endpoint]} {
      continue
    }
    set pin [endpoint_pin $endpoint]
    set slack_now [get_property $pin slack_min]
    set kept 0
    foreach name [lsort -unique $cells] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set slower [slower_master $inst]
      if {$slower eq "NULL"} {
        continue
      }
      set old [$inst getMaster]
      set setup_now [sta::time_sta_ui [sta::worst_slack_cmd max]]
      $inst swapMaster $slower
      set slack_after [get_property $pin slack_min]
      if {$slack_after <= $slack_now || \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] < min($setup_now, $swap_margin)} {
        $inst swapMaster $old
        continue
      }
      set slack_now $slack_after
      incr kept
      if {$slack_now >= $hold_target} {
        break
      }
    }
    if {$kept == 0} {
      puts [format "eco: hold at %s left at %.1f ps" $endpoint $slack_now]
      dict set given_up hold,$endpoint 1
      incr hold_left
      continue
    }
    incr hold_swaps $kept
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
puts [format "eco: %d cells swapped slower for hold below %.1f ps, %d endpoints left as they were, hold %.1f ps" \
  $hold_swaps $hold_target $hold_left [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Slew: a driver that is not yet SL takes its SL flavour when that brings the pin within the
# limit and keeps setup
set slew_swaps 0
if {[sta::max_slew_violation_count] > 0} {
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set faster [faster_master $inst]
    if {$faster eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    $inst swapMaster $faster
    # The property and the report's limit are both in the session's units (ps)
    set within [expr {[get_property $pin slew_max] <= $limit}]
    if {!$within || [sta::time_sta_ui [sta::worst_slack_cmd max]] < min($worst_before, $swap_margin) || \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor} {
      $inst swapMaster $old
    } else {
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps slew drivers swapped to SL"
lassign [swap_report after] setup_after hold_after slew_after capacitance_after

# Nothing but flavours may have changed, and every wire stays
lassign [check_swaps $block $before] swaps slvt
puts [format "eco: %d threshold swaps, %d SL cells of %d (%.2f%%)" $swaps $slvt $instances \
  [expr {100.0 * $slvt / $instances}]]
set file [open $build/reports/${swap_out}_swaps.rpt w]
puts $file [format "threshold swap round from %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, slew violations %d -> %d, capacitance violations %d -> %d, %d swaps" \
  $swap_from $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after \
  $capacitance_before $capacitance_after $swaps]
close $file
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
write_db $build/$swap_out.odb
