# Threshold swap round on the routed wires
# A level's last timing ECO round swaps threshold flavours only. The kit's L, R and SL
# flavours of a cell have the same outline, pins and obstructions and differ in their
# threshold layers alone, so every routed wire stays valid and no route follows: the round's
# timing on the extracted wires is the final database's. A round that adds or resizes cells
# routes every wire again, an hour at the top, and the new wires took back 30 to 75 ps of
# what each repair had estimated (R16: -65.4, -46.6 and -5.9 ps routed after repairs that
# read +30 ps). On R16's first routed round, six swaps took setup from -46.6 to +7.4 ps.
#
# The wires were extracted in a session of their own (eco_extract.tcl), since
# extract_parasitics drops the router's patches from the session's database, which this
# round writes out.
#
# SWAP_FROM names the routed database and SWAP_OUT the database written.
set ::clock_tree_built 1
source flow/load.tcl
set swap_from $::env(SWAP_FROM)
set swap_out $::env(SWAP_OUT)
puts "eco: threshold swap round from the $swap_from database"
read_checkpoint $swap_from
foreach view_corner $corners {
  read_spef -corner $view_corner $build/$swap_from.spef
}
set block [ord::get_db_block]
# Only the flavours that the timing ECO rounds may use: L and SL
set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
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
lassign [swap_report before] setup_before hold_before slew_before capacitance_before

# Every cell's master and place, for the check at the end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The flavour of a master and the same cell in another flavour
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# The resizer swaps cells on the routed wires through the incremental global router's
# callbacks, and segfaulted without them. Its guides are not written: no net is routed again.
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -start_incremental -allow_congestion

# Setup by threshold swaps alone
if {$setup_before < $swap_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $swap_margin -repair_tns 100
}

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
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour eq "" || [lindex $flavour 1] eq "SL"} {
      continue
    }
    set faster [[ord::get_db] findMaster [lindex $flavour 0]_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      continue
    }
    set old [$inst getMaster]
    set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    $inst swapMaster $faster
    # The property and the report's limit are both in the session's units (ps)
    set within [expr {[get_property $pin slew_max] <= $limit}]
    if {!$within || [sta::time_sta_ui [sta::worst_slack_cmd max]] < min($worst_before, $swap_margin)} {
      $inst swapMaster $old
    } else {
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps slew drivers swapped to SL"
lassign [swap_report after] setup_after hold_after slew_after capacitance_after

# Nothing but flavours may have changed: no cell added, removed, moved or resized
set swaps 0
set slvt 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {![dict exists $before $name]} {
    error "eco: the swap round added $name ($master)"
  }
  lassign [dict get $before $name] old_master location
  if {$location ne [$inst getLocation]} {
    error "eco: the swap round moved $name"
  }
  if {$old_master ne $master} {
    set old_flavour [flavour_of $old_master]
    set new_flavour [flavour_of $master]
    if {$old_flavour eq "" || $new_flavour eq "" || [lindex $old_flavour 0] ne [lindex $new_flavour 0]} {
      error "eco: the swap round resized $name from $old_master to $master"
    }
    incr swaps
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco: the swap round removed cells"
}
set cells [llength [$block getInsts]]
puts [format "eco: %d threshold swaps, %d SL cells of %d (%.2f%%)" $swaps $slvt $cells \
  [expr {100.0 * $slvt / $cells}]]
set file [open $build/reports/${swap_out}_swaps.rpt w]
puts $file [format "threshold swap round from %s: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, slew violations %d -> %d, capacitance violations %d -> %d, %d swaps" \
  $swap_from $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after \
  $capacitance_before $capacitance_after $swaps]
close $file
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5

write_db $build/$swap_out.odb
