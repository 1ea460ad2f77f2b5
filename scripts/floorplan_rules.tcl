# Floorplan and scan rules

# Record one rule's outcome
proc rule {name passed detail} {
  global rule_passed rule_failed rule_names
  if {$passed} {
    incr rule_passed
    puts "check_floorplan: PASS $name: $detail"
  } else {
    incr rule_failed
    lappend rule_names $name
    puts "check_floorplan: FAIL $name: $detail"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Name the die edge that a pin touches
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_layer {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [[$box getTechLayer] getName]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

# Signal pins of the level must sit on their planned edges
proc check_pin_sides {edges top_layer} {
  set misplaced {}
  set too_high {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set wanted ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set edge [pin_edge $bterm]
    if {$edge ne $wanted} {
      lappend misplaced "$name on $edge, planned $wanted"
    }
    if {[layer_number [pin_layer $bterm]] > [layer_number $top_layer]} {
      lappend too_high "$name on [pin_layer $bterm]"
    }
  }
  rule pin_sides [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
  rule pin_layers [expr {[llength $too_high] == 0}] \
    "[llength $too_high] pins above $top_layer [lrange $too_high 0 4]"
}

# Follow a net back through buffers to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Every flip-flop is a scan flop, with its enable on scan_en
proc check_scan_flops {} {
  set plain {}
  set loose {}
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
      if {![string match DFFASRHQN* $master]} {
        lappend plain "[$inst getName] ($master)"
      }
    }
    if {[string match SDF* $master]} {
      incr scan
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend loose [$inst getName]
      }
    }
  }
  rule scan_flops [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] flops without scan [lrange $plain 0 3]"
  rule scan_enable [expr {[llength $loose] == 0}] \
    "[llength $loose] scan flops whose SE is not on scan_en [lrange $loose 0 3]"
}

# Standard cells stay out of the macros' keep-out
proc check_keepouts {halo} {
  global dbu
  set margin [expr {round($halo * $dbu)}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set inside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend inside [$inst getName]
        break
      }
    }
  }
  rule keepouts [expr {[llength $inside] == 0}] \
    "[llength $inside] cells inside a $halo um macro keep-out [lrange $inside 0 3]"
}

# The flow's routing layer setting
proc check_routing_setting {top_layer} {
  global routing_layers
  set highest [lindex [split $routing_layers -] end]
  rule routing_layers [expr {[layer_number $highest] <= [layer_number $top_layer]}] \
    "flow routes $routing_layers, planned top layer $top_layer"
}

# Slice: SRAM row, orientation, outline and utilization
proc check_slice {} {
  global dbu
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  rule outline_aspect [expr {$width >= 1.6 * $height && $width <= 2.4 * $height}] \
    [format "die %.2f x %.2f um, ratio %.2f" $width $height [expr {$width / $height}]]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams [list [[$inst getBBox] xMin] [$inst getName] [$inst getOrient] [[$inst getBBox] yMin]]
    }
  }
  set srams [lsort -integer -index 0 $srams]
  set wrong {}
  set rows {}
  set index 0
  foreach sram $srams {
    lassign $sram x name orient y
    set bank [expr {$index / 2}]
    set half [expr {$index % 2 ? "high" : "low"}]
    set planned [expr {$index % 2 ? "R0" : "MY"}]
    set found [regexp {gen_bank\\?\[(\d)\\?\]\.u_bank\.u_sram_(low|high)} $name -> name_bank name_half]
    if {!$found || $name_bank != $bank || $name_half ne $half || $orient ne $planned} {
      lappend wrong "$name $orient at [um $x], planned bank $bank $half $planned"
    }
    lappend rows $y
    incr index
  }
  # The SRAMs stand in one row on the core's south edge, raised at most one M4 pitch to put
  # their pins on the tracks
  set bottoms [lsort -unique $rows]
  set lift [expr {[llength $bottoms] == 1 ? [lindex $bottoms 0] - [$core yMin] : -1}]
  set row_bottom [expr {$lift >= 0 && [um $lift] <= 0.048}]
  rule sram_row [expr {[llength $srams] == 8 && $row_bottom}] \
    "[llength $srams] SRAMs, bottoms at [lsort -unique [lmap y $rows {um $y}]] um, core bottom [um [$core yMin]] um"
  rule sram_orientation [expr {[llength $wrong] == 0}] \
    "[llength $wrong] SRAMs out of bank order or orientation [lrange $wrong 0 2]"

  # Standard-cell area over core less SRAM area; fill and decap do not count
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  set utilization [expr {100.0 * $cell_area / $free}]
  set limit 56.0
  rule utilization [expr {$utilization <= $limit + 0.5}] \
    [format "%.1f%% of %.1f um2 (standard cells %.1f um2), planned %.0f%% when routed" \
      $utilization $free $cell_area $limit]
}

# Top: slice rows, orientation and channels
proc check_top {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "gxb_slice"} {
      regexp {(\d)$} [$inst getName] -> number
      set slice($number) $inst
    }
  }
  rule slice_count [expr {[array size slice] == 4}] "[array size slice] gxb_slice instances"
  if {[array size slice] != 4} {
    return
  }
  set wrong {}
  foreach {number orient} {0 R0 1 R0 2 MX 3 MX} {
    if {[$slice($number) getOrient] ne $orient} {
      lappend wrong "slice $number [$slice($number) getOrient], planned $orient"
    }
  }
  rule slice_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] wrong $wrong"

  set gaps {}
  set east_edges {}
  foreach row {{0 1} {2 3}} {
    set pair [lsort -integer -index 0 [lmap number $row {list [[$slice($number) getBBox] xMin] $number}]]
    set west $slice([lindex $pair 0 1])
    set east $slice([lindex $pair 1 1])
    lappend gaps [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend east_edges [[$east getBBox] xMin]
  }
  set lower [$slice(0) getBBox]
  set upper [$slice(2) getBBox]
  set stacked [expr {[$upper yMin] > [$lower yMax] && [[$slice(3) getBBox] yMin] > [[$slice(1) getBBox] yMax]}]
  set west_first [expr {[[$slice(0) getBBox] xMin] < [[$slice(1) getBBox] xMin]}]
  set widest [tcl::mathfunc::max {*}$gaps]
  rule channels [expr {$west_first && $widest <= 12.0 && [tcl::mathfunc::min {*}$gaps] >= 0.0}] \
    "row channels $gaps um, limit 12 um, slice 0 west of slice 1"
  rule channels_aligned [expr {abs([lindex $gaps 0] - [lindex $gaps 1]) < 0.01 && \
    [lindex $east_edges 0] == [lindex $east_edges 1]}] "upper and lower channels line up"
  rule slice_rows [expr {$stacked}] "slices 2 and 3 stand above slices 0 and 1"
}

# Sort a master into scan flop, block, buffer (one input, one output) or other
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }
  set inputs {}
  set outputs {}
  set clocks {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend clocks [$mterm getName]
    }
    switch [$mterm getIoType] {
      INPUT {lappend inputs [$mterm getName]}
      OUTPUT {lappend outputs [$mterm getName]}
    }
  }
  if {[$master isBlock]} {
    set kind [list block [lindex $clocks 0]]
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind [list buffer [lindex $inputs 0] [lindex $outputs 0]]
  } else {
    set kind other
  }
  set master_kinds($name) $kind
  return $kind
}

# List the scan inputs and scan output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [master_kind [$inst getMaster]]
      set pin [[$iterm getMTerm] getName]
      switch [lindex $kind 0] {
        flop {
          if {$pin eq "SI"} {
            lappend found [list flop $inst]
          }
        }
        block {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            lappend found [list block $inst $index]
          }
        }
        buffer {
          lappend pending [[$inst findITerm [lindex $kind 2]] getNet]
        }
      }
    }
  }
  return $found
}

# Follow a clock net back through clock buffers and clock gates to its port
proc clock_port {net} {
  global clock_ports
  set path {}
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_ports $net]} {
      set root [dict get $clock_ports $net]
      break
    }
    lappend path $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    set kind [master_kind [$driver getMaster]]
    if {$input eq "NULL" && [lindex $kind 0] eq "buffer"} {
      set input [$driver findITerm [lindex $kind 1]]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$root eq ""} {
    set root none
  }
  foreach step $path {
    dict set clock_ports $step $root
  }
  return $root
}

# Count the flops of each chain of a hardened block from its stitching report
proc block_chain_lengths {master file_pattern} {
  global block_chains
  if {[dict exists $block_chains $master]} {
    return [dict get $block_chains $master]
  }
  set file [format $file_pattern $master]
  set lengths [dict create]
  if {[file exists $file]} {
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
      lassign [split $line "\t"] chain position kind
      if {$kind eq "flop"} {
        dict incr lengths $chain
      }
    }
    close $channel
    puts "check_floorplan: read the chains of $master from $file"
  } else {
    puts "check_floorplan: $file does not exist, so the chains of $master have no length"
  }
  dict set block_chains $master $lengths
  return $lengths
}

# Count the synchronizers that the level's RTL instantiates
proc rtl_synchronizers {} {
  global rtl_files
  set count 0
  foreach path $rtl_files {
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^\s*(gxb_sync|gxb_reset_sync)\s+\w+\s*\(} $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Planned scan chains of each level
# Chains of about 1,000 flops are read as at most 1,100.
set scan_chain_counts {gxb_slice 4 gxb_top 28}
set scan_chain_limit 1100

# Scan chains traced through the database from every scan_in port
proc check_scan_chains {expected limit {block_file build/%s/reports/scan_chains.tsv}} {
  global master_kinds clock_ports block_chains chain_flops
  set block [ord::get_db_block]
  array unset master_kinds
  set clock_ports [dict create]
  set block_chains [dict create]
  set chain_flops [dict create]
  set start [clock milliseconds]

  # Count the scan ports
  set inputs {}
  set outputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend inputs $index
    }
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend outputs $index
    }
  }
  set inputs [lsort -integer $inputs]
  set outputs [lsort -integer $outputs]
  set count [llength $inputs]
  set numbered [expr {$count == 0 || [lindex $inputs end] == $count - 1}]
  rule scan_chain_count [expr {$count == $expected && $outputs eq $inputs && $numbered}] \
    "database has $count scan_in and [llength $outputs] scan_out ports, the level plans $expected chains"
  puts "check_floorplan: tracing $count chains from the scan_in ports of the database"

  # Collect the scan flops and the synchronizer first stages
  # A gxb_sync instance flattens to <path>.meta_q_reg and <parent>.<q net>_reg, and a
  # gxb_reset_sync instance to <path>.stage_q_reg and <parent>.<output net>_reg, so the
  # first stages are found by their register names.
  set scan_flops 0
  set first_stages [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr scan_flops
    }
    if {([string match SDF* $master] || [string match DFF* $master]) && \
        [regexp {(^|\.)(meta_q|stage_q)_reg$} [$inst getName]]} {
      dict set first_stages [$inst getName] $master
    }
  }

  # Trace each chain
  set on_chain [dict create]
  set problems {}
  set lengths {}
  set mixed {}
  set domain_chains [dict create]
  set synchronizer_ends {}
  foreach chain $inputs {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set where "scan_in\[$chain\]"
    set own 0
    set length 0
    set segments {}
    set domains {}
    set last ""
    set end ""
    set problem ""
    while {$problem eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] == 0} {
        set problem "chain $chain stops after $where"
        break
      }
      if {[llength $loads] > 1} {
        set problem "chain $chain forks after $where into [llength $loads] scan inputs"
        break
      }
      lassign [lindex $loads 0] kind object index
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {$kind eq "flop"} {
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
          set problem "chain $chain reaches $name again, already on chain [dict get $on_chain $name]"
          break
        }
        dict set on_chain $name $chain
        dict lappend chain_flops $chain $name
        incr own
        incr length
        set domain [clock_port [[$object findITerm CLK] getNet]]
        if {$domain ni $domains} {
          lappend domains $domain
        }
        set last $name
        set where $name
        set net [[$object findITerm QN] getNet]
        continue
      }

      # Pass a hardened block's chain by its length
      set name "[$object getName] chain $index"
      if {[dict exists $on_chain $name]} {
        set problem "chain $chain reaches $name again, already on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $chain
      set master [[$object getMaster] getName]
      set block_lengths [block_chain_lengths $master $block_file]
      if {![dict exists $block_lengths $index]} {
        set problem "chain $chain enters $name, whose length is not known"
        break
      }
      incr length [dict get $block_lengths $index]
      lappend segments "$name [dict get $block_lengths $index]"
      set clock_pin [lindex [master_kind [$object getMaster]] 1]
      set domain none
      if {$clock_pin ne ""} {
        set domain [clock_port [[$object findITerm $clock_pin] getNet]]
      }
      if {$domain ni $domains} {
        lappend domains $domain
      }
      set last ""
      set where "[$object getName]/scan_out\[$index\]"
      set net [[$object findITerm "scan_out\[$index\]"] getNet]
    }
    if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
      set problem "chain $chain ends on $end"
    }
    if {$problem ne ""} {
      lappend problems $problem
    }
    lappend lengths [list $chain $length]
    if {[llength $domains] == 0} {
      set domains none
    } elseif {[llength $domains] == 1 && $domains ne "none"} {
      dict lappend domain_chains $domains $chain
    } else {
      lappend mixed "chain $chain on [join $domains +]"
    }
    if {$end ne "" && $last ne "" && [dict exists $first_stages $last]} {
      lappend synchronizer_ends "chain $chain ends on $last"
    }
    set detail ""
    if {[llength $segments] > 0} {
      set detail " ($own at this level, [join $segments {, }])"
    }
    set status [expr {$problem eq "" ? "to $end" : "BROKEN: $problem"}]
    puts "check_floorplan: chain $chain: $length flops$detail, clock [join $domains +], $status"
  }
  puts "check_floorplan: traced $count chains in [expr {[clock milliseconds] - $start}] ms"

  # Judge the chains
  rule scan_chain_trace [expr {$count > 0 && [llength $problems] == 0}] \
    "[expr {$count - [llength $problems]}] of $count chains run from scan_in\[i\] to scan_out\[i\] [lrange $problems 0 2]"

  set off {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      lappend off [$inst getName]
    }
  }
  rule scan_chain_cover [expr {$scan_flops > 0 && [llength $off] == 0}] \
    "[expr {$scan_flops - [llength $off]}] of $scan_flops scan flops on a chain, [llength $off] on none [lrange $off 0 3]"

  set longest [lindex [lsort -integer -decreasing -index 1 $lengths] 0]
  set over 0
  foreach item $lengths {
    if {[lindex $item 1] > $limit} {
      incr over
    }
  }
  rule scan_chain_length [expr {$count > 0 && $over == 0}] \
    "longest chain [lindex $longest 1] flops (chain [lindex $longest 0]), $over of $count over $limit"

  set per_clock [lmap {domain chains} $domain_chains {list $domain [llength $chains]}]
  rule scan_chain_clock [expr {$count > 0 && [llength $mixed] == 0}] \
    "chains per clock [join $per_clock {, }], [llength $mixed] with flops on more than one clock or none [lrange $mixed 0 2]"

  set planned [rtl_synchronizers]
  rule synchronizer_stages [expr {[dict size $first_stages] == $planned}] \
    "[dict size $first_stages] synchronizer first stages in the database, $planned synchronizers in the RTL"
  rule scan_chain_sync_end [expr {[llength $synchronizer_ends] == 0}] \
    "[llength $synchronizer_ends] chains end on a synchronizer first stage [lrange $synchronizer_ends 0 2]"
}
