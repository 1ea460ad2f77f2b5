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
