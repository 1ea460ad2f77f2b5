# Layout targets of a placed or final level
# Run as: DATABASE=build/gxb_slice/final.odb openroad -exit -no_init -no_splash scripts/check_layout.tcl
# LAYOUT_ROUTED=1 or 0 overrides the check for wires that selects the routed targets.

source scripts/floorplan_rules.tcl

# Print every rule, those of floorplan_rules.tcl too, under this script's name
proc rule {name passed detail} {
  global rule_passed rule_failed rule_names
  if {$passed} {
    incr rule_passed
    puts "check_layout: PASS $name: $detail"
  } else {
    incr rule_failed
    lappend rule_names $name
    puts "check_layout: FAIL $name: $detail"
  }
}

proc finish {} {
  global rule_passed rule_failed rule_names
  puts "check_layout: $rule_passed passed, $rule_failed failed"
  if {$rule_failed > 0} {
    puts "check_layout: failed rules $rule_names"
    exit 1
  }
  exit 0
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Standard-cell area (taps, buffers and clock cells in, fill and decap out) over the core
# less the macros
proc utilization {} {
  set block [ord::get_db_block]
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
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  return [list [expr {100.0 * $cell_area / $free}] $cell_area $free]
}

# SLVT cells over all standard cells except taps, fill and decap
proc check_slvt_share {limit} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  rule slvt_share [expr {$cells > 0 && $share <= $limit}] \
    [format "%d of %d cells SLVT, %.1f%%, limit %.0f%%" $slvt $cells $share $limit]
}

# Regfiles face the spine's middle, where the writer and the front end stand: one in the
# west half faces east (MY), one in the east half west (R0)
proc check_regfile_orientation {} {
  set block [ord::get_db_block]
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set found 0
  set wrong {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      incr found
      set box [$inst getBBox]
      set facing [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "MY" : "R0"}]
      if {[$inst getOrient] ne $facing} {
        lappend wrong "[$inst getName] [$inst getOrient] not $facing"
      }
    }
  }
  rule regfile_orientation [expr {$found == 2 && [llength $wrong] == 0}] \
    "$found regfiles, [llength $wrong] not facing the middle $wrong"
}

# A database is routed when a signal net has wires
proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set rule_passed 0
set rule_failed 0
set rule_names {}

# Read the database
if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  rule database 0 "no readable database in DATABASE"
  finish
}
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {[info exists ::env(LAYOUT_ROUTED)]} {
  set routed $::env(LAYOUT_ROUTED)
} else {
  set routed [is_routed]
}
puts "check_layout: $level from $database, [expr {$routed ? {routed} : {not routed}}]"

# Apply the targets of the level
lassign [utilization] percent cell_area free_area
if {$level eq "gxb_slice"} {
  check_pin_sides {* north} M5
  check_slice
  # The 56% target is for the routed slice, so it binds from below only once routed.
  if {$routed} {
    rule utilization_routed [expr {$percent >= 55.5 && $percent <= 56.5}] \
      [format "%.1f%% of %.1f um2, target 56%% within 0.5 point when routed" $percent $free_area]
  } else {
    puts [format "check_layout: utilization %.1f%%, the 56%% target applies when routed" $percent]
  }
  check_slvt_share 35.0
} elseif {$level eq "gxb_top"} {
  check_pin_sides {eng_* north ing_* west apb_* south pclk south presetn south clk south \
    rst_n south scan_* south} M7
  check_top
  check_regfile_orientation
  puts [format "check_layout: utilization %.1f%% of %.1f um2 (standard cells %.1f um2), no target at the top" \
    $percent $free_area $cell_area]
  check_slvt_share 35.0
} else {
  rule level 0 "block $level is neither gxb_slice nor gxb_top"
}

finish
