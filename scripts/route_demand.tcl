# Global-route demand of the slice by net class
# Run as: DATABASE=build/gxb_slice/global_route.odb openroad -exit -no_init scripts/route_demand.tcl
# Each net is given the class of the registers and ports that drive its cone: request
# broadcast (req_* ports), written words (wr_* ports and the write data registers), return
# crossbar (the banks' read registers and the crossbar's S2 registers), SRAM pins (any net on
# an SRAM pin), clock, and local (every other register, and cones that mix classes). Demand is
# the length of the net's route guides along each layer's direction.

set database $::env(DATABASE)
if {![file readable $database]} {
  puts "route_demand: FAIL $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width 10.0

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}

# Seed the classes at the input ports
array set class {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    set class($name) supply
    continue
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set port [$bterm getName]
    if {[string match req_* $port]} {
      set class($name) request
    } elseif {[string match wr_* $port]} {
      set class($name) write
    } elseif {$port eq "clk"} {
      set class($name) clock
    } else {
      set class($name) local
    }
  }
}

# Seed the classes at the register outputs
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![is_register $master]} {
    continue
  }
  set name [$inst getName]
  if {[string match ICG* $master]} {
    set register_class clock
  } elseif {[regexp {read_data|read_high|u_return\.s2_} $name]} {
    set register_class return
  } elseif {[regexp {wdata|we_reg|write_row} $name]} {
    set register_class write
  } else {
    set register_class local
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      set class([$net getName]) $register_class
    }
  }
}

# Carry the classes forward through the logic until nothing changes
set changed 1
set passes 0
while {$changed && $passes < 100} {
  set changed 0
  incr passes
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register [$master getName]]} {
      continue
    }
    set input_classes {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      if {[$iterm getIoType] eq "INPUT"} {
        if {[info exists class($name)]} {
          lappend input_classes $class($name)
        }
      } else {
        lappend outputs $name
      }
    }
    if {[llength $input_classes] == 0} {
      continue
    }
    set classes [lsort -unique $input_classes]
    if {[llength $classes] == 1} {
      set output_class [lindex $classes 0]
    } elseif {"clock" in $classes} {
      set output_class clock
    } else {
      set output_class local
    }
    foreach name $outputs {
      if {![info exists class($name)] || $class($name) ne $output_class} {
        set class($name) $output_class
        set changed 1
      }
    }
  }
}
puts "route_demand: classes settled after $passes passes"

# Give every net on an SRAM pin its own class
set sram_top 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[info exists class($name)] && $class($name) in {supply clock}} {
      continue
    }
    set class($name) sram
  }
}
puts [format "route_demand: SRAM row top at %.2f um" [expr {$sram_top / double($dbu)}]]

# Sum the guides by class, layer, band and column
array set demand {}
array set column {}
array set nets {}
set classes {request write sram return clock local unclassed}
foreach net [$block getNets] {
  set name [$net getName]
  set net_class [expr {[info exists class($name)] ? $class($name) : "unclassed"}]
  if {$net_class eq "supply"} {
    continue
  }
  incr nets($net_class)
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {[[$guide getLayer] getDirection] eq "HORIZONTAL"} {
      set length [expr {[$box dx] / double($dbu)}]
    } else {
      set length [expr {[$box dy] / double($dbu)}]
    }
    set band [expr {[$box yCenter] < $sram_top ? "sram" : "logic"}]
    set key $net_class,$layer,$band
    set demand($key) [expr {[info exists demand($key)] ? $demand($key) + $length : $length}]
    if {$layer in {M2 M4} && $band eq "logic"} {
      set x [expr {int([$box xMin] / double($dbu) / $column_width) * int($column_width)}]
      set key $net_class,$x
      set column($key) [expr {[info exists column($key)] ? $column($key) + $length : $length}]
    }
  }
}

# Report by class
puts "route_demand: guide length in um on M2 and M4 above and over the SRAM row"
puts [format "%-10s %6s %9s %9s %9s %9s" class nets M2 M4 "M2 SRAMs" "M4 SRAMs"]
foreach net_class $classes {
  if {![info exists nets($net_class)]} {
    continue
  }
  set row [format "%-10s %6d" $net_class $nets($net_class)]
  foreach {layer band} {M2 logic M4 logic M2 sram M4 sram} {
    set key $net_class,$layer,$band
    append row [format " %9.0f" [expr {[info exists demand($key)] ? $demand($key) : 0}]]
  }
  puts $row
}

# Report by column of the logic band
puts "route_demand: M2 and M4 guide length in um by [format %.0f $column_width] um column above the SRAM row"
puts [format "%-6s%s" column [join [lmap c $classes {format " %9s" $c}] ""]]
set columns [lsort -integer -unique [lmap key [array names column] {lindex [split $key ,] 1}]]
foreach x $columns {
  set row [format "%-6d" $x]
  foreach net_class $classes {
    set key $net_class,$x
    append row [format " %9.0f" [expr {[info exists column($key)] ? $column($key) : 0}]]
  }
  puts $row
}
