# Mend round of the replay-age ECO on its routed database
# The ECO's repair round routes every wire again, and that route leaves a few pins over the
# slew limit and markers that its passes do not clear. This round keeps every cell where it
# stands, and every wire but those that it draws again:
# - each net that breaks the slew or capacitance limit on the extracted wires is split among
#   buffers, one amid each group of its loads, and the split nets are routed again beside the
#   kept wires;
# - a net that the last route's markers name gets the frozen slice's wires back where all its
#   pins are the frozen slice's, on the same cells at the same places, since the slice's route
#   of such a net was clean; any other such net is routed again.
# A net to an SRAM pin whose route the ECO's router drew through the macro's edge was drawn so
# again, beside the kept wires and with V4 blocked over the SRAM (trials N1 and N2 on A14), so
# it is not routed again here. The round reads eco.odb, the threshold swap round's database,
# with the extraction of the first repair round's route, whose wires it keeps, and writes
# eco2.odb, which the final stage reads.
set ::clock_tree_built 1
source flow/load.tcl
source flow/fences.tcl
source flow/eco_mend_check.tcl
read_checkpoint eco
foreach view_corner $corners {
  read_spef -corner $view_corner $build/eco_age_routed1.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $place_dont_use
set mend_buffer BUFx6f_ASAP7_75t_L
# A group of loads spans at most this many um (half the perimeter of its box) before the net
# is split into more groups
set mend_group_span 20
set report [open $build/reports/eco_mend.rpt w]
puts $report "# Mend round of the replay-age ECO, written by flow/eco_mend.tcl"
puts $report [format "before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Nets of the pins over the slew or capacitance limit at any loaded corner
# The count of each kind is checked against the timer's own, so that a line of the report that
# the pattern misses stops the round.
proc violating_nets {} {
  set nets {}
  foreach {kind counter} {slew max_slew_violation_count capacitance max_capacitance_violation_count} {
    # The body runs in with_output_to_variable's own scope, so it takes no variable
    with_output_to_variable text [list report_check_types -max_$kind -violators]
    set found {}
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} {
        if {$pin_name ni $found} {
          lappend found $pin_name
        }
      }
    }
    if {[llength $found] != [sta::$counter]} {
      error "eco: the $kind report names [llength $found] pins, and the timer counts [sta::$counter] violations"
    }
    foreach pin_name $found {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        error "eco: the $kind report names $pin_name, which is no pin of the design"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Groups of a net's loads by k-means on their places: {{x y} {pin ...}} for each group
proc load_groups {net span} {
  global dbu
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] ok x y
      lappend loads [list $term $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set box_span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set count [expr {max(1, min([llength $loads], int(ceil($box_span / $span))))}]
  set sorted [lsort -real -index 1 $loads]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lrange [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]] 1 2]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $count {}]
    foreach load $loads {
      lassign $load term x y
      set best 0
      set best_distance ""
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $load]]
    }
    set centres {}
    set kept {}
    foreach group $groups {
      if {[llength $group] == 0} {
        continue
      }
      lappend kept $group
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    set groups $kept
    set count [llength $groups]
  }
  set result {}
  foreach group $groups centre $centres {
    lappend result [list $centre [lmap load $group {lindex $load 0}]]
  }
  return $result
}

# Nets that the last route's markers name (the DRC markers that the router stores in the
# database), special nets aside
proc marker_nets {block} {
  set nets {}
  set count 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} {
      continue
    }
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        incr count
        if {![regexp {^Layer: \S+ (.*)$} [$marker getName] -> sources]} {
          error "eco: marker [$marker getName] names no layer and sources"
        }
        foreach source [split $sources ,] {
          set net [$block findNet [string trim $source]]
          if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
            lappend nets $net
          }
        }
      }
    }
  }
  return [list $count $nets]
}

# The frozen slice's routing of each net, from its DEF, for nets whose pins are all the
# frozen slice's: the net's ROUTED statement, or "" where the net is not restorable
proc frozen_routing {net frozen_block def_text} {
  set frozen_net [$frozen_block findNet [$net getName]]
  if {$frozen_net eq "NULL" || [llength [$net getBTerms]] != [llength [$frozen_net getBTerms]] || \
      [llength [$net getITerms]] != [llength [$frozen_net getITerms]]} {
    return ""
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set frozen_inst [$frozen_block findInst [$inst getName]]
    if {$frozen_inst eq "NULL" || [$frozen_inst getLocation] ne [$inst getLocation] || \
        [$frozen_inst getOrient] ne [$inst getOrient]} {
      return ""
    }
    set frozen_term [$frozen_inst findITerm [[$term getMTerm] getName]]
    if {$frozen_term eq "NULL" || [$frozen_term getNet] ne $frozen_net} {
      return ""
    }
  }
  set start [string first "\n    - [$net getName] (" $def_text]
  if {$start < 0} {
    error "eco: the frozen slice's DEF has no net [$net getName]"
  }
  set end [string first ";\n" $def_text $start]
  set statement [string range $def_text $start $end]
  if {![regexp {\+ ROUTED (.*);$} $statement -> routing]} {
    error "eco: the frozen slice's DEF gives [$net getName] no ROUTED wires"
  }
  return $routing
}

# Draw a net's wires from a DEF ROUTED statement: layers, points with an optional extension
# (* repeats a coordinate), vias of the kit or the block, and rectangle patches. Anything else
# stops the round.
proc draw_routing {block net routing} {
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $routing]]
  set i 0
  set x ""
  set y ""
  set expect_layer 1
  while {$i < [llength $tokens]} {
    set token [lindex $tokens $i]
    if {$expect_layer} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "eco: [$net getName]'s frozen routing names $token where a layer stands"
      }
      $encoder newPath $layer ROUTED
      set expect_layer 0
      incr i
      continue
    }
    switch -- $token {
      NEW {
        set expect_layer 1
        incr i
      }
      ( {
        set close [lsearch -start $i -exact $tokens )]
        set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
        if {[llength $values] ni {2 3}} {
          error "eco: [$net getName]'s frozen routing has the point ( $values )"
        }
        lassign $values px py ext
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        if {![string is integer -strict $x] || ![string is integer -strict $y] || \
            ($ext ne "" && ![string is integer -strict $ext])} {
          error "eco: [$net getName]'s frozen routing has the point ( $values )"
        }
        if {$ext eq ""} {
          $encoder addPoint $x $y
        } else {
          $encoder addPoint $x $y $ext
        }
        set i [expr {$close + 1}]
      }
      RECT {
        set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
        if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")" || \
            [llength [lsearch -all -inline -not -regexp $values {^-?[0-9]+$}]] > 0} {
          error "eco: [$net getName]'s frozen routing has a RECT that does not read"
        }
        $encoder addRect {*}$values
        incr i 7
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco: [$net getName]'s frozen routing names $token, no via of the kit or the block"
          }
          $encoder addVia $via
        }
        incr i
      }
    }
  }
  $encoder end
}

set before [mend_record $block]
global_route -start_incremental -allow_congestion

# Split each violating net among buffers amid groups of its loads
# Where the loads form one group, the buffer stands halfway between the driver and them.
set added {}
set reroute {}
foreach net [violating_nets] {
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    puts $report "kept: [$net getName] has a port or no driving cell"
    continue
  }
  lappend reroute $net
  set groups [load_groups $net $mend_group_span]
  lassign [$driver getAvgXY] ok dx dy
  set index 0
  foreach group $groups {
    lassign $group centre terms
    lassign $centre cx cy
    if {[llength $groups] == 1} {
      set cx [expr {($cx + $dx) / 2}]
      set cy [expr {($cy + $dy) / 2}]
    }
    set pins [lmap term $terms {get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"}]
    set name mend_[$net getId]_$index
    # insert_buffer appends a number to the names that it is given, and returns the buffer
    set buffer [insert_buffer -buffer_cell $mend_buffer -net [get_nets [$net getName]] \
      -load_pins $pins -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
      -buffer_name $name -net_name $name]
    if {[catch {get_full_name $buffer} full_name] || [$block findInst $full_name] eq "NULL"} {
      error "eco: insert_buffer returned $buffer for $name, no instance of the block"
    }
    set name $full_name
    lappend added $name
    puts $report [format "split: %s (driver %s) group %d of %d, %d loads, buffer %s at %.2f %.2f um" \
      [$net getName] [[$driver getInst] getName] $index [llength $groups] [llength $terms] $name \
      [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    incr index
  }
}

# Legalize the added buffers with every other cell locked
join_fences mend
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
check_mend $block $before $added
check_placement -verbose

# Drop the wires of the split nets and the added buffers' nets, and of each net that the last
# route's markers name and whose frozen routing cannot be restored
lassign [marker_nets $block] marker_count marked
puts $report "markers of the last route: $marker_count, on [llength $marked] signal nets"
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)/final.odb
set frozen_block [[$frozen_db getChip] getBlock]
set file [open $::env(ECO_FROZEN)/final.def]
set frozen_def [read $file]
close $file
set restore [dict create]
foreach net $marked {
  if {$net in $reroute} {
    continue
  }
  set routing [frozen_routing $net $frozen_block $frozen_def]
  if {$routing eq ""} {
    puts $report "marked: [$net getName] is routed again, since its pins are not all the frozen slice's"
    lappend reroute $net
  } else {
    puts $report "marked: [$net getName] gets the frozen slice's wires back"
    dict set restore $net $routing
  }
}
unset frozen_def
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend reroute [$term getNet]
    }
  }
}
set dropped 0
foreach net [lsort -unique $reroute] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr dropped
}
puts $report "routed again: $dropped nets"
if {$dropped == 0 && [dict size $restore] == 0} {
  puts $report "nothing to mend: the swap round's database stands"
  close $report
  write_db $build/eco2.odb
  exit
}
global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
global_connect
dict for {net routing} $restore {
  draw_routing $block $net $routing
}

# Route them beside the kept wires
set start [clock seconds]
detailed_route -output_drc $build/reports/eco_mend_drc.rpt -droute_end_iter 30 -verbose 1
set file [open $build/reports/eco_mend_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
puts $report "route: [expr {[clock seconds] - $start}] s, $markers markers left"

# Every signal net with two pins or more has wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && \
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets have no wires after the mend round's route: [lrange $unrouted 0 9]"
}
check_mend $block $before $added
close $report
write_db $build/eco2.odb
