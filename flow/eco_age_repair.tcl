# Repair round of the replay-age ECO on its routed wires
# Round 1 (ECO_ROUND=1) mends eco_age_routed.odb into eco_age_repair1.odb, round 2 mends the
# first round's route, eco_age_routed1.odb, into eco_age_repair2.odb. eco_age_reroute.tcl
# routes each in a session of its own. A round whose input meets timing and the electrical
# limits changes nothing, and its route then keeps the wires.
set ::clock_tree_built 1
source flow/load.tcl
set eco_round $::env(ECO_ROUND)
if {$eco_round ni {1 2}} {
  error "eco: ECO_ROUND is $eco_round, not 1 or 2"
}
set eco_from [lindex {eco_age_routed eco_age_routed1} [expr {$eco_round - 1}]]
read_checkpoint $eco_from
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
source flow/eco_age_wires.tcl
set failing [time_wires $eco_from]
if {!$failing} {
  puts "eco: repair round $eco_round changes nothing, since its input meets timing"
  close [open $build/reports/eco_age_cells_repair$eco_round.txt w]
  # The input's file is kept as it is, since extract_parasitics drops the routed wires'
  # patches from the session's database
  file copy -force $build/$eco_from.odb $build/eco_age_repair$eco_round.odb
  exit
}

# Read the cells that the ECO and the rounds before added, which repair may resize and move
set eco_cells [dict create]
set lists [list $build/reports/eco_age_cells.txt]
for {set round 1} {$round < $eco_round} {incr round} {
  lappend lists $build/reports/eco_age_cells_repair$round.txt
}
foreach list $lists {
  set file [open $list]
  foreach name [split [string trim [read $file]] \n] {
    dict set eco_cells $name 1
  }
  close $file
}

# Mend what the routed wires break
# A frozen cell keeps its place and footprint, and only its threshold swaps are kept. Cells of
# the ECO keep their places unless a resize widens them.
set_dont_use [lsearch -all -inline -not -exact $place_dont_use *_ASAP7_75t_SL]
source flow/fences.tcl
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5

# Undo the frozen cells' resizes that change a footprint, and lock the cells of unchanged width
set swapped 0
set reverted 0
set locked {}
set added_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added_cells $name
    continue
  }
  lassign [dict get $before $name] master location
  if {[$inst getMaster] ne $master} {
    if {[[$inst getMaster] getWidth] == [$master getWidth]} {
      incr swapped
    } elseif {![dict exists $eco_cells $name]} {
      $inst swapMaster $master
      incr reverted
    }
  }
  if {[[$inst getMaster] getWidth] == [$master getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set file [open $build/reports/eco_age_cells_repair$eco_round.txt w]
puts $file [join $added_cells \n]
close $file
puts "eco: repair round $eco_round added [llength $added_cells] cells, swapped $swapped thresholds, undid $reverted resizes of frozen cells"
join_fences eco
detailed_placement -max_displacement {50 50}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of the nets of every new, widened or moved cell, so that the incremental
# global route gives them new guides; the round's route then draws every wire again
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] && \
      [[$inst getMaster] getWidth] == [[lindex [dict get $before $name] 0] getWidth]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
}
puts "eco: repair round $eco_round drops the wires of $dropped nets"
global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
global_connect
check_placement -verbose
write_db $build/eco_age_repair$eco_round.odb
