# Scan chain stitching by location
source flow/load.tcl
read_checkpoint global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a flop's clock pin, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the flop that a synchronizer's first stage feeds, directly or through an inverter
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  foreach hop {0 1} {
    set inverter ""
    foreach term [$net getITerms] {
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$term getMTerm] getName] eq "D"} {
        return $load
      }
      if {[string match INV* $master]} {
        set inverter $load
      }
    }
    if {$inverter eq ""} {
      break
    }
    set net [[$inverter findITerm Y] getNet]
  }
  error "scan_stitch: no second stage found after [$inst getName]"
}

# Collect the scan flops of each clock domain
# The second stage of a synchronizer follows its first stage directly, so that the first
# stage's output reaches only the second stage.
set second_stage [dict create]
set second_names [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *sync.meta_q* [$inst getName]]} {
    set next [next_stage $inst]
    dict set second_stage [$inst getName] $next
    dict set second_names [$next getName] 1
  }
}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $second_names $name]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind $name"
  }
  lassign [$inst getLocation] x y
  # The net at the clock pin tells the flops behind each clock gate from the ungated ones
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict lappend domains $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock_net]
}
puts "scan_stitch: [dict size $second_stage] synchronizers keep their two stages together"
dict for {root flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on $root"
}

# Order a group of flops as a U: down the west half in bands, then up the east half
proc order_group {flops} {
  set band 2.16
  if {[llength $flops] < 2} {
    return $flops
  }
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set ordered {}
  foreach {half direction} [list $west -decreasing $east -increasing] {
    set rows [dict create]
    foreach flop $half {
      dict lappend rows [expr {int(floor([lindex $flop 2] / $band))}] $flop
    }
    set turn 0
    foreach row [lsort -integer $direction [dict keys $rows]] {
      set sort [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
      lappend ordered {*}[lsort -real $sort -index 1 [dict get $rows $row]]
      incr turn
    }
  }
  return $ordered
}

# Order a chain's flops clock branch by clock branch
# Ordered by location alone, a chain passed between the ungated tree and the trees behind
# the clock gates about a thousand times in the slice, and the gated trees' leaves arrive
# later than the ungated ones (a bank's gated leaf at 145 to 170 ps at FF in run R6). In R6 hold repair then put 2,422 buffers on the
# scan inputs, 1,147 of them in the band under the north pins. Each branch's flops now stand
# together, ordered as a U, the gated branches first from west to east and the ungated flops
# last, so that a chain enters a later tree only where it changes branch and leaves the
# gated trees for the earlier ungated one.
proc behind_gate {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc order_by_clock {flops} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex $flop 3] $flop
  }
  set ungated {}
  set gated {}
  dict for {clock_net members} $branches {
    set xs [lmap flop $members {lindex $flop 1}]
    set centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    if {![behind_gate [[ord::get_db_block] findNet $clock_net]]} {
      lappend ungated {*}$members
    } else {
      lappend gated [list $centre $members]
    }
  }
  set ordered {}
  foreach branch [lsort -real -index 0 $gated] {
    lappend ordered {*}[order_group [lindex $branch 1]]
  }
  lappend ordered {*}[order_group $ungated]
  return $ordered
}

# Split flops into groups of the given sizes by x, west to east
proc split_by_x {flops sizes} {
  set sorted [lsort -real -index 1 $flops]
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

# Find the net that a scan input port drives, past its port buffer
# The scan inputs are unread until the chains are stitched, so buffer_ports left them
# without a buffer. Run R7's signoff (S6) failed port_buffers on scan_in[0] and scan_in[2];
# in R6 hold buffers had stood there by chance. A port without one gets a buffer here.
proc port_input_net {bterm} {
  global block
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name "scan_in_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set buffered_net [odb::dbNet_create $block "${name}_net"]
  foreach term $loads {
    $term disconnect
    $term connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
    [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
  $buffer setPlacementStatus PLACED
  return $buffered_net
}

# Drive a scan output port from a net, replacing the tie that held it low
proc drive_port {bterm net} {
  global block
  set port_net [$bterm getNet]
  set target_iterm ""
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set target_iterm [$inst findITerm A]
      } else {
        set target_iterm $term
      }
    }
  }
  if {$target_iterm ne "" && [[$target_iterm getInst] findITerm A] eq $target_iterm} {
    set old_net [$target_iterm getNet]
    $target_iterm disconnect
    $target_iterm connect $net
  } else {
    # Put a buffer of its own ahead of the port, as buffer_ports does for the other ports
    # The port was tied low until now, and buffer_ports leaves a tied port unbuffered.
    set old_net $port_net
    set name "scan_out_buffer_[regsub -all {[^0-9]} [$bterm getName] {}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set buffered_net [odb::dbNet_create $block "${name}_net"]
    $bterm disconnect
    $bterm connect $buffered_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered_net
    set pin_box [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}] \
      [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setPlacementStatus PLACED
  }
  if {$old_net ne "NULL" && $old_net ne $net} {
    foreach term [$old_net getITerms] {
      set inst [$term getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
}

# Link the flops of one chain from a start net, and return the last link's net
proc link_chain {chain start_net flops} {
  global second_stage chain_file
  set net $start_net
  set position 1
  foreach flop $flops {
    set inst [lindex $flop 0]
    set members [list $inst]
    if {[dict exists $second_stage [$inst getName]]} {
      lappend members [dict get $second_stage [$inst getName]]
    }
    foreach member $members {
      set scan_input [$member findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$member findITerm QN] getNet]
      puts $chain_file "$chain\t$position\tflop\t[$member getName]\t[[$member getMaster] getName]"
      incr position
    }
  }
  return [list $net $position]
}

set chain_file [open $build/reports/scan_chains.tsv w]
puts $chain_file "chain\tposition\tkind\tname\tdetail"

if {$design eq "gxb_slice"} {
  # Four chains in vertical strips, each strip under its own scan pins
  set flops [dict get $domains clk]
  set count [llength $flops]
  set sizes {}
  for {set chain 0} {$chain < 4} {incr chain} {
    lappend sizes [expr {($count * ($chain + 1)) / 4 - ($count * $chain) / 4}]
  }
  set groups [split_by_x $flops $sizes]
  set pin_order [lsort -integer -index 1 [lmap chain {0 1 2 3} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    list $chain [$box xMin]
  }]]
  set strip 0
  foreach pin $pin_order {
    set chain [lindex $pin 0]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    puts $chain_file "$chain\t0\tport\tscan_in\[$chain\]\t"
    lassign [link_chain $chain [port_input_net $in_port] [order_by_clock [lindex $groups $strip]]] last position
    drive_port $out_port $last
    puts $chain_file "$chain\t$position\tport\tscan_out\[$chain\]\t"
    puts "scan_stitch: chain $chain has [expr {$position - 1}] flops"
    incr strip
  }
} else {
  # Chains 0 to 15 pass a slice chain each, and the top's own clk flops fill chains 16 to 26
  # About 28,000 flops in 27 clk chains come to about 1,040 a chain, less than a slice chain
  # of 1,093, so the slice chains are passed straight from their ports and the top's own flops
  # are shared out evenly among the eleven chains of their own.
  set slice_lengths [dict create]
  set slice_file [open build/gxb_slice/reports/scan_chains.tsv]
  gets $slice_file
  while {[gets $slice_file line] >= 0} {
    lassign [split $line "\t"] chain position kind
    if {$kind eq "flop"} {
      dict incr slice_lengths $chain
    }
  }
  close $slice_file
  set flops [dict get $domains clk]
  set total [expr {[llength $flops] + 4 * [tcl::mathop::+ {*}[dict values $slice_lengths]]}]
  set length [expr {int(ceil($total / 27.0))}]
  set sizes [dict create]
  set left [llength $flops]
  for {set chain 0} {$chain < 16} {incr chain} {
    set own [expr {min($left, max(0, $length - [dict get $slice_lengths [expr {$chain % 4}]]))}]
    dict set sizes $chain $own
    incr left -$own
  }
  for {set chain 16} {$chain < 27} {incr chain} {
    set own [expr {($left * ($chain - 15)) / 11 - ($left * ($chain - 16)) / 11}]
    dict set sizes $chain $own
  }

  # Chains in the order of their slices from west to east, the top's own chains between
  set chain_order {0 1 2 3 8 9 10 11 16 17 18 19 20 21 22 23 24 25 26 4 5 6 7 12 13 14 15}
  set groups [split_by_x $flops [lmap chain $chain_order {dict get $sizes $chain}]]
  foreach chain $chain_order group $groups {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    puts $chain_file "$chain\t0\tport\tscan_in\[$chain\]\t"
    set start [port_input_net $in_port]
    if {$chain < 16} {
      # Disconnect the slice's scan input from the port, and feed it from the top's flops
      set slice [$block findInst "u_slice[expr {$chain / 4}]"]
      set slice_input [$slice findITerm "scan_in\[[expr {$chain % 4}]\]"]
      $slice_input disconnect
      lassign [link_chain $chain $start [order_by_clock $group]] last position
      $slice_input connect $last
      puts $chain_file "$chain\t$position\tblock\t[$slice getName]\t[expr {$chain % 4}]"
      incr position
      set length_here [expr {$position - 2 + [dict get $slice_lengths [expr {$chain % 4}]]}]
    } else {
      lassign [link_chain $chain $start [order_by_clock $group]] last position
      drive_port $out_port $last
      set length_here [expr {$position - 1}]
    }
    puts $chain_file "$chain\t$position\tport\tscan_out\[$chain\]\t"
    puts "scan_stitch: chain $chain has $length_here flops"
  }

  # The pclk flops form chain 27
  set in_port [$block findBTerm "scan_in\[27\]"]
  set out_port [$block findBTerm "scan_out\[27\]"]
  puts $chain_file "27\t0\tport\tscan_in\[27\]\t"
  lassign [link_chain 27 [port_input_net $in_port] [order_by_clock [dict get $domains pclk]]] last position
  drive_port $out_port $last
  puts $chain_file "27\t$position\tport\tscan_out\[27\]\t"
  puts "scan_stitch: chain 27 has [expr {$position - 1}] flops"
}
close $chain_file

# Stop on a scan flop whose scan input still loops to its own output
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && \
      [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan_stitch: [$inst getName] is on no chain"
  }
}

global_connect
write_db $build/stitched.odb
