# Fence membership of added cells

# Give each fence the cells that placement, the tree or repair left inside it to drive its
# members. A cell inside a fence that drives only cells outside is moved out by the legalizer.
proc fence_member_net {net} {
  foreach term [$net getITerms] {
    if {[[$term getInst] getGroup] ne "NULL"} {
      return 1
    }
  }
  return 0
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
          if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [fence_member_net [$term getNet]]} {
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
      if {$term ne $output} {
        lappend groups [[$term getInst] getGroup]
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && [lindex $groups 0] ne "NULL"} {
      [lindex $groups 0] addInst $inst
      incr added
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
