# Timing ECO on the routed database
# The first round starts from the routed database. A second and a third round (ECO_ROUND=2
# and 3, which the Makefile runs on the top) start from the round before's routed ECO
# database and mend what its final wires show.
set ::clock_tree_built 1
source flow/load.tcl
set eco_round 1
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}
if {$eco_round ni {1 2 3}} {
  error "eco: ECO_ROUND is $eco_round, not 1, 2 or 3"
}
set eco_from [lindex {routed eco eco2} [expr {$eco_round - 1}]]
set eco_out [lindex {eco_repaired eco2_repaired eco3_repaired} [expr {$eco_round - 1}]]
puts "eco: round $eco_round from the $eco_from database"
source flow/reference.tcl
open_timed_stage $eco_from eco_timing[expr {$eco_round == 1 ? "" : $eco_round}] {
  # Let the ECO swap cells to SLVT, which the specification allows up to 35% of cells
  set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
  set_routing_layers -signal $routing_layers -clock $clock_layers
  set_global_routing_layer_adjustment $routing_layers $routing_adjustment

  # Time the routed wires
  # The extraction goes to a SPEF that is read back for each corner. Extracted in this session
  # of two corners, only one corner had the routed parasitics, and the first try read +125.7 ps
  # of setup where the final report read -73.5 ps.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/$eco_from.spef
  # In the second round, every net is first estimated from its placement, and the extracted
  # wires are read over that, so that a net that repair splits or adds is estimated from its
  # pins' places. Without an estimate the resizer times such a net by wire load models
  # (EST-0027). The first round of T7b did so: its estimate read +29.2 ps of setup where its
  # final database read -11.7 ps, on a path through two of its hold buffers, and signoff run S15
  # found 22 pins over the 320 ps slew limit at SS behind buffers that its slew repair had
  # added (495 ps at output1161/A). The first round is left as it was, so that the databases of
  # runs R8b and T7b are made again as they were.
  if {$eco_round >= 2} {
    estimate_parasitics -placement
  }
  foreach view_corner $corners {
    read_spef -corner $view_corner $build/$eco_from.spef
  }
}
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# A level that asks for it leaves a round alone whose routed input already meets setup, hold
# and the electrical limits, so that its route keeps the wires
# A repair up to the margins still changes a few nets, and the top's route then draws every
# wire again, about an hour.
if {[info exists eco_stop_when_met] && $eco_stop_when_met} {
  set met_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set met_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set met_slew [sta::max_slew_violation_count]
  set met_capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: routed input reads setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $met_setup $met_hold $met_slew $met_capacitance]
  if {$met_setup >= 0 && $met_hold >= 0 && $met_slew == 0 && $met_capacitance == 0} {
    puts "eco: round $eco_round changes nothing, since its input meets timing"
    # The input's file is kept as it is, since extract_parasitics drops the routed wires'
    # patches from the session's database: T10's third round wrote it from here, and signoff
    # run S25 found no patch on the top's final wires.
    file copy -force $build/$eco_from.odb $build/$eco_out.odb
    # A return outside a procedure is an error to OpenROAD, which stopped T10's third round
    exit
  }
}

# Record every cell's master and place, so that only new and resized cells move
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics, and estimate the changed nets from their routes
# The ECO's route draws every wire again, so the margins cover the difference between the
# estimate and the final wires. In R7 the estimate read +9.2 ps of setup and the final
# database -22.3 ps, in R8 +10.8 and -7.9 ps; R8's signoff run S8 found 26 pins up to 3.5 ps
# over the 320 ps slew limit at SS after a repair with 5% of slew margin. Hold keeps the
# few ps that flat timing reads worse inside a block than the block alone.
global_route -start_incremental -allow_congestion

# From the third round on, split each two-pin net behind a buffer that the extracted wires
# show over the slew limit, with a new buffer halfway along an L-shaped path between its two
# pins that keeps off the hardened blocks and macros
# The slew repair places its buffers along the net's Steiner tree, and legalization moves
# those over a slice to the nearest row. After T7c's second round, output1214/A read 420 ps
# behind a BUFx12f driver at the spine's upper row, through 138 ps of wire up the channel
# between the upper slices to its port buffer.
if {$eco_round >= 3} {
  set dbu [$block getDbUnitsPerMicron]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc eco_on_macro {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }
  with_output_to_variable slew_report { report_check_types -max_slew -violators }
  set split 0
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set pins [get_pins -of_objects $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $pins] != 2 || [llength $driver] != 1 || [get_ports -quiet -of_objects $net] ne ""} {
      puts "eco: $pin_name left to the slew repair"
      continue
    }
    set driver_cell [get_cells -of_objects $driver]
    if {![get_property [lindex [get_lib_cells -of_objects $driver_cell] 0] is_buffer]} {
      puts "eco: $pin_name left to the slew repair, its driver is no buffer"
      continue
    }
    set ends {}
    foreach term [list $driver $pin] {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $term]] getBBox]
      lappend ends [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign $ends dx dy lx ly
    set half [expr {(abs($lx - $dx) + abs($ly - $dy)) / 2}]
    set place {}
    # Across first, then along; and along first, then across
    foreach first {x y} {
      if {$first eq "x"} {
        set run [expr {min($half, abs($lx - $dx))}]
        set x [expr {$dx + ($lx > $dx ? $run : -$run)}]
        set y [expr {$dy + ($ly > $dy ? 1 : -1) * ($half - $run)}]
      } else {
        set run [expr {min($half, abs($ly - $dy))}]
        set y [expr {$dy + ($ly > $dy ? $run : -$run)}]
        set x [expr {$dx + ($lx > $dx ? 1 : -1) * ($half - $run)}]
      }
      if {![eco_on_macro $x $y $macro_boxes]} {
        set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        break
      }
    }
    if {$place eq ""} {
      puts "eco: $pin_name left to the slew repair, both halfway points lie on a macro"
      continue
    }
    incr split
    insert_buffer -net [get_full_name $net] -buffer_cell BUFx6f_ASAP7_75t_L -location $place \
      -buffer_name eco_split_$split
    puts "eco: $pin_name split at $place"
  }
  puts "eco: $split nets split halfway"
}

# Mend the slews that the routed wires broke first
# Routed, run R5 had 306 pins over the 320 ps slew limit at SS, the worst of them 493 ps on
# a buffered net of 80 loads.
# A level may keep a wider margin, which eco_slew_margin gives
set slew_margin 10
if {[info exists eco_slew_margin]} {
  set slew_margin $eco_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin $slew_margin

# Buffering is left out of the setup repair, since rebuffering a routed net from its guides
# stopped the first run with RSZ-0074 (a tree found to 2 of the net's 8 pins)
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning
# Keep the hold buffers off the port nets of a level with hardened blocks
# The top's engine and ingress port nets run over the slices, where no row lies, so
# legalization moved the ECO's hold buffers on them up to 50 um into the channel between the
# slices. Run T7's final database read -607.9 ps of setup on eng_req_tag[5] through two such
# buffers, where the repair's estimate had read +30.0 ps. Hold on those paths is mended
# after the input buffer instead.
if {[llength $blocks] > 0} {
  set port_names [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
  # Leave alone the nets that the flow keeps untouched throughout
  set port_nets {}
  foreach net [get_nets -quiet $port_names] {
    if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
      lappend port_nets $net
    }
  }
  puts "eco: [llength $port_nets] port nets kept from hold buffering"
  set_dont_touch $port_nets
}
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
if {[info exists port_nets]} {
  unset_dont_touch $port_nets
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Legalize the new and resized cells around the locked others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source flow/fences.tcl
join_fences eco
# Repair drops buffers along the routed wires, some of them down a channel, where only its
# fence's cells stand, or over an SRAM, and the nearest free row can lie 42 um north. With
# 20 um, R8's first ECO failed on five such buffers, none of them a fence's (DPL-0036); with
# 50 um they stand just above the SRAM row at the mouths of channels 2 and 3.
detailed_placement -max_displacement {50 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins were added, resized or moved
# The incremental global route already drops the wires of the nets that repair split, so
# this finds only the nets of cells that legalization moved or resizing changed in place.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets lost their wires in repair"
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] more nets to route again"

global_route -end_incremental -allow_congestion
check_placement -verbose

write_db $build/$eco_out.odb
