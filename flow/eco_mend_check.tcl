# Check of the replay-age ECO's mend round (eco_mend.tcl) and of the mend round on the routed
# wires (route_mend.tcl), shared with tests/eco_mend_damaged.tcl

# The kit's delay cells, which the hold part of the routed-wire mend round adds
set mend_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The pattern that allows exactly the masters listed
proc mend_allowed {masters} {
  return "^([join $masters |])\$"
}

# Each cell's master and place
proc mend_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

# Stop unless every cell of the record keeps its master and its place, and the cells that are
# not in the record are exactly the cells that the round lists as added, each of a master that
# the pattern allows (by default a buffer). Returns the number of added cells.
proc check_mend {block before added {allowed {^BUFx[0-9]+f?_ASAP7_75t_L$}}} {
  set names [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set names $name 1
    if {![dict exists $before $name]} {
      if {$name ni $added} {
        error "eco: the mend round added $name ($master), which it does not list"
      }
      if {![regexp $allowed $master]} {
        error "eco: the mend round added $name as $master, which $allowed does not allow"
      }
      continue
    }
    lassign [dict get $before $name] old_master location
    if {$master ne $old_master} {
      error "eco: the mend round changed $name from $old_master to $master"
    }
    if {[$inst getLocation] ne $location} {
      error "eco: the mend round moved $name from $location to [$inst getLocation]"
    }
  }
  foreach name [dict keys $before] {
    if {![dict exists $names $name]} {
      error "eco: the mend round removed $name"
    }
  }
  foreach name $added {
    if {![dict exists $names $name] || [dict exists $before $name]} {
      error "eco: the mend round lists $name as added, and it is not a new cell"
    }
  }
  return [llength $added]
}
