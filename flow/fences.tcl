# Fence membership of added cells

# Give each fence the cells that placement, the tree or repair left inside it to drive its
# members. A cell inside a fence that drives only cells outside is moved out by the legalizer.
# Only the fence's own members count. In run R11 repair buffers dropped in bank 2's channel
# drove bank 1's write data registers, joined bank 2's fence, and their nets crossed the SRAM
# row, where no horizontal layer is free.
proc fence_member_net {net group} {
  foreach term [$net getITerms] {
    if {[[$term getInst] getGroup] eq $group} {
      return 1
    }
  }
  return 0
}

# Map each macro that a fence's region touches to that fence's group
proc macro_fences {block} {
  set fences {}
  set reach [expr {[$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[$box xMin] <= [$macro xMax] + $reach && [$box xMax] >= [$macro xMin] - $reach && \
            [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          dict set fences [$inst getName] [lindex [$region getGroups] 0]
        }
      }
    }
  }
  return $fences
}

proc join_fences {stage} {
  set block [ord::get_db_block]
  set added 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
          continue
        }
        set connected 0
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [fence_member_net [$term getNet] $group]} {
            set connected 1
          }
        }
        if {$connected} {
          $group addInst $inst
          incr added
        }
      }
    }
  }

  # A buffer whose loads all stand in one fence joins it too, wherever it was dropped
  # A load on a macro counts as standing in the fence beside the macro's pin edge, so that the
  # buffers that drive the SRAM pins join the channel. Repeat until none joins, so that a
  # chain of buffers joins whole.
  set macro_fence [macro_fences $block]
  set joined 1
  while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set groups {}
      foreach term [[$output getNet] getITerms] {
        if {$term eq $output} {
          continue
        }
        set load [$term getInst]
        if {[dict exists $macro_fence [$load getName]]} {
          lappend groups [dict get $macro_fence [$load getName]]
        } else {
          lappend groups [$load getGroup]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
        [lindex $groups 0] addInst $inst
        incr added
        set joined 1
      }
    }
  }
  puts "$stage: $added cells joined the fences"

  # Report each fence's fill
  set dbu [$block getDbUnitsPerMicron]
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [$box getDX] * double([$box getDY])}]
    }
    set used 0.0
    foreach inst [[lindex [$region getGroups] 0] getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
    puts [format "%s: fence %s is %.0f%% full" $stage [$region getName] [expr {100.0 * $used / $area}]]
  }
}
