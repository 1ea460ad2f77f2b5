# Floorplan check on a damaged copy of a placed level
# The copy is changed in memory only. Each damage must make its rule fail. The floorplan
# damages are made on the slice, and the scan chain damages on either level (LEVEL, by
# default gxb_slice).

set level gxb_slice
if {[info exists ::env(LEVEL)]} {
  set level $::env(LEVEL)
}
source flow/platform.tcl
source flow/config/$level.tcl
source scripts/floorplan_rules.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $macro_lef($macro)
}
foreach hardened $blocks {
  read_lef build/$hardened/views/$hardened.lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule_passed 0
set rule_failed 0
set rule_names {}
set missed {}
set unshown {}
puts "check_floorplan_damaged: $level from $::env(DATABASE)"

# Turn one SRAM, move one pin to the south edge, and put back one plain flop
if {$level eq "gxb_slice"} {
  set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : ""}}] *u_sram_low*] 0]
  [$block findInst $sram] setPlacementStatus PLACED
  [$block findInst $sram] setOrient R0
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [expr {[$box yMax] - [$box yMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x0 0 $x1 $height
  odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] damaged_flop
  set routing_layers M2-M6

  check_pin_sides {* north} M5
  check_routing_setting M5
  check_scan_flops
  check_slice

  # Every damaged rule must have failed
  set expected {pin_sides routing_layers scan_flops sram_orientation}
  foreach name $expected {
    if {$name ni $rule_names} {
      lappend missed $name
    }
  }
  puts "check_floorplan_damaged: floorplan damages failed [lsort -unique $rule_names], expected $expected"
}

# Move a pin to another net, and return the command that moves it back
proc reconnect {term net} {
  set old [$term getNet]
  $term disconnect
  if {$net ne "NULL"} {
    $term connect $net
  }
  return [list reconnect $term $old]
}

# Move every load of a net but its driver to another net
proc move_loads {from to keep} {
  set undo {}
  foreach iterm [$from getITerms] {
    if {$iterm ne $keep} {
      lappend undo [reconnect $iterm $to]
    }
  }
  foreach bterm [$from getBTerms] {
    lappend undo [reconnect $bterm $to]
  }
  return $undo
}

# Add a scan flop on the clock and scan enable of another flop
proc add_scan_flop {name like} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] $name]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$like findITerm $pin] getNet]
  }
  return $inst
}

# Undo a list of damages, last first
proc undo_all {undo} {
  foreach command [lreverse $undo] {
    uplevel #0 $command
  }
}

# Run the chain rules on one damage and undo it
proc chain_case {name expected damage {block_file build/%s/reports/scan_chains.tsv}} {
  global rule_names clean_failures missed unshown level scan_chain_counts scan_chain_limit
  if {$expected in $clean_failures} {
    puts "check_floorplan_damaged: case $name NOT SHOWN, $expected already fails on the undamaged database"
    lappend unshown $name
    return
  }
  puts "check_floorplan_damaged: case $name"
  set undo [uplevel #0 $damage]
  set rule_names {}
  check_scan_chains [dict get $scan_chain_counts $level] $scan_chain_limit $block_file
  undo_all $undo
  if {$expected in $rule_names} {
    puts "check_floorplan_damaged: case $name seen, $expected failed (all failed: $rule_names)"
  } else {
    puts "check_floorplan_damaged: case $name MISSED, $expected did not fail (failed: $rule_names)"
    lappend missed $name
  }
}

# Trace the undamaged chains
puts "check_floorplan_damaged: undamaged chains"
set rule_names {}
check_scan_chains [dict get $scan_chain_counts $level] $scan_chain_limit
set clean_failures $rule_names

# Pick chains that hold at least three flops of this level, and those that end on one of them
set chains {}
set tail_chains {}
dict for {chain flops} $chain_flops {
  if {[llength $flops] < 3} {
    continue
  }
  lappend chains $chain
  set last [$block findInst [lindex $flops end]]
  if {[lindex [scan_loads [[$last findITerm QN] getNet]] 0 0] eq "port"} {
    lappend tail_chains $chain
  }
}
puts "check_floorplan_damaged: damaging chains [lrange $chains 0 1] and [lrange $tail_chains 0 1]"
proc chain_flop {chain position} {
  global block chain_flops
  set flops [dict get $chain_flops $chain]
  if {$position eq "middle"} {
    set position [expr {[llength $flops] / 2}]
  }
  return [$block findInst [lindex $flops $position]]
}

# Open one scan input
chain_case open_scan_input scan_chain_trace {
  list [reconnect [[chain_flop [lindex $chains 0] middle] findITerm SI] NULL]
}

# Feed the flop after the middle one from the middle one's scan input, so that the chain forks
chain_case skipped_flop scan_chain_trace {
  set middle [chain_flop [lindex $chains 1] middle]
  set index [lsearch -exact [dict get $chain_flops [lindex $chains 1]] [$middle getName]]
  set after [chain_flop [lindex $chains 1] [expr {$index + 1}]]
  list [reconnect [$after findITerm SI] [[$middle findITerm SI] getNet]]
}

# Add a scan flop whose scan input loops on its own output
chain_case flop_off_chains scan_chain_cover {
  set inst [add_scan_flop damaged_scan_flop [chain_flop [lindex $chains 0] 0]]
  set net [odb::dbNet_create $block damaged_scan_loop]
  [$inst findITerm SI] connect $net
  [$inst findITerm QN] connect $net
  list [list odb::dbNet_destroy $net] [list odb::dbInst_destroy $inst]
}

# Put a synchronizer first stage after the last flop of a chain
chain_case synchronizer_last scan_chain_sync_end {
  set last [chain_flop [lindex $tail_chains 0] end]
  set inst [add_scan_flop u_damaged_sync.meta_q_reg $last]
  set net [odb::dbNet_create $block damaged_sync_out]
  set output [[$last findITerm QN] getNet]
  set undo [list [list odb::dbNet_destroy $net] [list odb::dbInst_destroy $inst]]
  lappend undo {*}[move_loads $output $net [$last findITerm QN]]
  [$inst findITerm SI] connect $output
  [$inst findITerm QN] connect $net
  lappend undo [list reconnect [$inst findITerm SI] NULL] [list reconnect [$inst findITerm QN] NULL]
}

# End a chain on one of its own synchronizer first stages, leaving the rest of it off
set first_stage ""
dict for {chain flops} $chain_flops {
  foreach name [lrange $flops 0 end-1] {
    if {$first_stage eq "" && $chain in $tail_chains && [regexp {\.(meta_q|stage_q)_reg$} $name]} {
      set first_stage [list $chain $name]
    }
  }
}
if {$first_stage ne ""} {
  chain_case synchronizer_cut scan_chain_sync_end {
    lassign $first_stage chain name
    set stage [$block findInst $name]
    set flops [dict get $chain_flops $chain]
    set next [$block findInst [lindex $flops [expr {[lsearch -exact $flops $name] + 1}]]]
    set last [chain_flop $chain end]
    set undo [list [reconnect [$next findITerm SI] NULL]]
    lappend undo {*}[move_loads [[$last findITerm QN] getNet] [[$stage findITerm QN] getNet] [$last findITerm QN]]
  }
} else {
  puts "check_floorplan_damaged: case synchronizer_cut NOT SHOWN, no chain of $level holds a synchronizer"
  lappend unshown synchronizer_cut
}

# Clock one flop from a new port
chain_case second_clock scan_chain_clock {
  set net [odb::dbNet_create $block damaged_clock]
  set port [odb::dbBTerm_create $net damaged_clock]
  $port setIoType INPUT
  set undo [list [list odb::dbNet_destroy $net] [list odb::dbBTerm_destroy $port]]
  lappend undo [reconnect [[chain_flop [lindex $chains 0] middle] findITerm CLK] $net]
}

# Join two chains into one that is too long
chain_case joined_chains scan_chain_length {
  set last [chain_flop [lindex $tail_chains 0] end]
  set first [chain_flop [lindex $tail_chains 1] 0]
  set output [[$last findITerm QN] getNet]
  set undo [move_loads $output NULL [$last findITerm QN]]
  lappend undo [reconnect [$first findITerm SI] $output]
}

# Add a scan input port on no chain
chain_case extra_scan_port scan_chain_count {
  set index [dict get $scan_chain_counts $level]
  set net [odb::dbNet_create $block damaged_scan_in]
  set port [odb::dbBTerm_create $net "scan_in\[$index\]"]
  $port setIoType INPUT
  list [list odb::dbNet_destroy $net] [list odb::dbBTerm_destroy $port]
}

# Lose the chain report of the hardened blocks
if {[llength $blocks] > 0} {
  chain_case missing_block_chains scan_chain_trace {list} tests/no_such_report/%s.tsv
} else {
  puts "check_floorplan_damaged: case missing_block_chains NOT SHOWN, $level holds no hardened block"
  lappend unshown missing_block_chains
}

# Trace again to see that every damage was undone
puts "check_floorplan_damaged: chains after the damages were undone"
set rule_names {}
check_scan_chains [dict get $scan_chain_counts $level] $scan_chain_limit
if {$rule_names ne $clean_failures} {
  puts "check_floorplan_damaged: undoing the damages left failures $rule_names, undamaged $clean_failures"
  lappend missed undo
}

if {[llength $missed] > 0} {
  puts "check_floorplan_damaged: FAIL the damage was not seen by $missed"
  exit 1
}
puts "check_floorplan_damaged: PASS every damage that could be made was seen, not shown: [expr {[llength $unshown] ? $unshown : "none"}]"
