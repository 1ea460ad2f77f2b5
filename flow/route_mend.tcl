# Mend round on a level's routed wires: clock-pin slew at TT, then hold at FF
# At a level whose timing ECO swaps flavours only (eco_rounds 0), no repair follows the route.
# The route can draw a clock leaf far longer than its global route, and take an internal hold
# path below the margin that the repairs kept on estimated wires; the swap and slew rounds
# mend neither. The round runs in two parts, each a session of its own on extracted wires, and
# keeps every cell where it stands and every wire but those of the nets that it changes:
# - MEND_PART=clock times the MEND_FROM database on the extraction of the SWAP_FROM database
#   (the slew round keeps every wire) at SS, TT and FF. Each clock net with a sink pin over the
#   level's mend_clock_slew at TT gets a second driver of the same master, fed from the same
#   net as the first, amid the far sinks, which move to it. It writes MEND_OUT.
# - MEND_PART=hold times the clock part's database on its own extraction (make extracts it in
#   between, so that hold is judged on the clock wires as routed). Each endpoint below the
#   level's mend_hold_margin at FF gets a delay cell ahead of its pin, beside it: the smallest
#   of the kit's delay cells that reaches the margin while setup at SS keeps the swap round's
#   margin or stands where it stood; where none keeps setup, the endpoint is left and listed.
#   It writes MEND_OUT, and reports the clock pins that still break mend_clock_slew at TT.
# In each part the new cells are legalized with every other cell locked, and their nets and
# the changed nets are routed again beside the kept wires. A pin without an access point
# stops the route (DRT-1231): make runs the part again with the nets of the pins listed in
# MEND_NO_ACCESS routed again too. The check of flow/eco_mend_check.tcl stops a part that
# moves, resizes or removes any other cell, or adds a cell of another master.
set ::clock_tree_built 1
source flow/load.tcl
source flow/reference.tcl
source flow/fences.tcl
source flow/eco_mend_check.tcl
set part $::env(MEND_PART)
set mend_from $::env(MEND_FROM)
set spef_from $::env(SWAP_FROM)
set mend_out $::env(MEND_OUT)
if {$part ni {clock hold}} {
  error "mend: MEND_PART is $part, not clock or hold"
}
if {[lsort $corners] ne {FF SS TT}} {
  error "mend: the round times SS, TT and FF, and CORNERS is $corners"
}
# Nets that the round changes are estimated from their placement until they are routed
open_timed_stage $mend_from route_mend_$part {
  set_routing_layers -signal $routing_layers -clock $clock_layers
  estimate_parasitics -placement
  foreach view_corner $corners {
    read_spef -corner $view_corner $build/$spef_from.spef
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set delay_cells $mend_delay_cells
if {$part eq "clock"} {
  set allowed [mend_allowed $clock_buffers]
} else {
  set allowed [mend_allowed $delay_cells]
}
set report [open $build/reports/${mend_out}.rpt w]
puts $report "# Mend round, $part part, on the $mend_from database with the $spef_from database's\
  parasitics, written by flow/route_mend.tcl"

proc corner_slack {kind corner} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]
}
proc state {when} {
  global report
  set line [format "%s: setup %.1f ps at SS, hold %.1f ps at FF, %.1f ps at TT, %.1f ps at SS" \
    $when [corner_slack max SS] [corner_slack min FF] [corner_slack min TT] [corner_slack min SS]]
  puts $report $line
  puts "mend: $line"
}

# The TT slew of a pin, the larger of rise and fall, as report_slews gives it
proc tt_slew {pin} {
  with_output_to_variable text [list report_slews -scenes TT [get_full_name $pin]]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "mend: report_slews gave no TT slews for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}

# Clock pins of registers and macros whose TT slew is over the limit, as a dict from the db net
# to a list of {pin slew}. The worst slew over the loaded corners (the property, in ps) picks the
# pins that may be over at TT, and report_slews gives the TT slew of each.
proc clock_pins_over {limit} {
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} {
      continue
    }
    set slew [tt_slew $pin]
    if {$slew > $limit} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      dict lappend over $net [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

state before
set before [mend_record $block]
global_route -start_incremental -allow_congestion
set added {}
set changed_nets {}

if {$part eq "clock"} {
  set over [clock_pins_over $mend_clock_slew]
  puts $report "clock slew: [dict size $over] nets with a sink over $mend_clock_slew ps at TT"
  set index 0
  dict for {net pins} $over {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
    # Only a net driven by one of the level's clock buffers is split; any other is left and listed
    set leaf ""
    if {$driver ne "" && [llength [$net getBTerms]] == 0} {
      set leaf [$driver getInst]
    }
    if {$leaf eq "" || [[$leaf getMaster] getName] ni $clock_buffers || \
        [$leaf findITerm A] eq "NULL" || [[$leaf findITerm A] getNet] eq "NULL"} {
      puts $report [format "clock slew: %s left, driven by no clock buffer of the level; worst %s at %.1f ps" \
        [$net getName] [lindex $worst 0] [lindex $worst 1]]
      continue
    }
    set input [[$leaf findITerm A] getNet]
    # Sinks as far from the driver as the nearest pin over the limit, or farther, move to the
    # new driver
    lassign [$driver getAvgXY] ok dx dy
    set limit_distance ""
    foreach entry $pins {
      set term [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
      lassign [$term getAvgXY] ok x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$limit_distance eq "" || $distance < $limit_distance} {
        set limit_distance $distance
      }
    }
    # The nearest sink always stays with the first driver, so a net with one sink is left and
    # listed
    set by_distance {}
    foreach term [$net getITerms] {
      if {$term ne $driver} {
        lassign [$term getAvgXY] ok x y
        lappend by_distance [list $term [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
      }
    }
    set by_distance [lsort -integer -index 1 $by_distance]
    set sinks [llength $by_distance]
    if {$sinks < 2} {
      puts $report [format "clock slew: %s left, with one sink; worst %s at %.1f ps" \
        [$net getName] [lindex $worst 0] [lindex $worst 1]]
      continue
    }
    set moved {}
    set sx 0
    set sy 0
    foreach entry [lrange $by_distance 1 end] {
      lassign $entry term distance x y
      if {$distance >= $limit_distance} {
        lappend moved $term
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {[llength $moved] == 0} {
      error "mend: no sink of clock net [$net getName] lies as far as its pins over the limit"
    }
    set name mend_clock_$index
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $new_net
    foreach term $moved {
      $term disconnect
      $term connect $new_net
    }
    $buffer setLocation [expr {round($sx / [llength $moved])}] [expr {round($sy / [llength $moved])}]
    $buffer setPlacementStatus PLACED
    lappend added $name
    lappend changed_nets $net $input
    puts $report [format "clock slew: %s (driver %s, %s) gives %d of %d sinks to %s; worst before %s at %.1f ps" \
      [$net getName] [$leaf getName] [[$leaf getMaster] getName] [llength $moved] $sinks $name \
      [lindex $worst 0] [lindex $worst 1]]
    incr index
  }
} else {
  # Hold: endpoints below the margin at FF, read in full before any change
  unset_dont_use [get_lib_cells $delay_cells]
  set setup_before [corner_slack max SS]
  set setup_floor [expr {min($setup_before, $eco_swap_margin)}]
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$mend_hold_margin - 0.01}]] {
    lappend endpoints [get_full_name [get_property $path_end endpoint]]
  }
  puts $report "hold: [llength $endpoints] endpoints below $mend_hold_margin ps at FF; setup at SS\
    keeps [format %.1f $setup_floor] ps"
  set index 0
  set left 0
  foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report "hold: $name is a port, left"
      incr left
      continue
    }
    set slack_now [get_property $pin slack_min]
    set db_pin [sta::sta_to_db_pin $pin]
    set old_net [$db_pin getNet]
    lassign [$db_pin getAvgXY] ok px py
    set cell_name mend_hold_$index
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects $pin] \
      -load_pins [list $pin] -location [list [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]] \
      -buffer_name $cell_name -net_name $cell_name]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      error "mend: insert_buffer returned $buffer for $cell_name, no instance of the block"
    }
    incr index
    # The smallest delay cell that reaches the margin and keeps setup; else the one that gives
    # the most hold and keeps setup
    set kept ""
    set best_slack $slack_now
    foreach cell $delay_cells {
      $inst swapMaster [$db findMaster $cell]
      set hold [get_property $pin slack_min]
      if {[corner_slack max SS] < $setup_floor || [get_property $pin slack_max] < $setup_floor} {
        continue
      }
      if {$hold > $best_slack} {
        set best_slack $hold
        set kept $cell
      }
      if {$hold >= $mend_hold_margin} {
        break
      }
    }
    if {$kept eq ""} {
      # Undo: the pin goes back to its net and the cell and its net go
      set new_net [$db_pin getNet]
      $db_pin disconnect
      $db_pin connect $old_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      puts $report [format "hold: %s %.1f ps at FF, left: no delay cell keeps setup at %.1f ps" \
        $name $slack_now $setup_floor]
      incr left
      continue
    }
    $inst swapMaster [$db findMaster $kept]
    lappend added [$inst getName]
    puts $report [format "hold: %s %.1f -> %.1f ps at FF behind %s (%s)" $name $slack_now \
      [get_property $pin slack_min] [$inst getName] $kept]
  }
  set_dont_use [get_lib_cells $delay_cells]
  puts $report "hold: [llength $added] delay cells added, $left endpoints left"
  # The clock part's result, on its own routed wires
  set over [clock_pins_over $mend_clock_slew]
  set count 0
  dict for {net pins} $over {
    foreach entry $pins {
      puts $report [format "clock slew after the clock part: %s %.1f ps at TT" {*}$entry]
      incr count
    }
  }
  puts $report "clock slew after the clock part: $count pins over $mend_clock_slew ps at TT"
}
global_connect
state "after the $part part, on placement estimates of the changed nets"

# Legalize the added cells with every other cell locked
join_fences route_mend
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_mend $block $before $added $allowed
check_placement -verbose

# Drop the wires of the changed nets, of the added cells' nets, and of the nets of pins that an
# earlier try found without access
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend changed_nets [$term getNet]
    }
  }
}
if {[info exists ::env(MEND_NO_ACCESS)] && [file exists $::env(MEND_NO_ACCESS)]} {
  set file [open $::env(MEND_NO_ACCESS)]
  foreach pin_name [split [string trim [read $file]] \n] {
    if {$pin_name eq ""} {
      continue
    }
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
      error "mend: $pin_name in MEND_NO_ACCESS is no pin name"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || \
        [[$inst findITerm $term_name] getNet] eq "NULL"} {
      error "mend: $pin_name in MEND_NO_ACCESS is no connected pin of the block"
    }
    lappend changed_nets [[$inst findITerm $term_name] getNet]
  }
  close $file
}
set changed_nets [lsort -unique $changed_nets]
if {[llength $added] == 0 && [llength $changed_nets] == 0} {
  puts $report "nothing to mend: the $mend_from database stands"
  close $report
  write_db $build/$mend_out.odb
  exit
}
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "routed again: [llength $changed_nets] nets, [llength $added] cells added"
global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
set start [clock seconds]
detailed_route -output_drc $build/reports/${mend_out}_drc.rpt -droute_end_iter 30 -verbose 1
set file [open $build/reports/${mend_out}_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts $report "route: [expr {[clock seconds] - $start}] s, $markers markers left"
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "mend: [llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
}
check_mend $block $before $added $allowed
close $report
write_db $build/$mend_out.odb
