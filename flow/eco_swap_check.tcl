# Checks of the threshold swap round (eco_swap.tcl), shared with tests/eco_swap_damaged.tcl

# The base name and flavour of a kit master, or nothing for another master
proc flavour_of {master_name} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master_name -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# Every net of an instance that has wires
proc wired_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Each cell's master, place and wired nets
proc swap_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [wired_nets $inst]]
  }
  return $record
}

# Stop unless every cell stands where it stood, with its wires, and only a flavour changed:
# no cell added, removed, moved or resized, and no net of a cell without its wires. Returns
# the number of swapped cells and of SL cells.
proc check_swaps {block before} {
  set swaps 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
    if {![dict exists $before $name]} {
      error "eco: the swap round added $name ($master)"
    }
    lassign [dict get $before $name] old_master location wired
    if {$location ne [$inst getLocation]} {
      error "eco: the swap round moved $name"
    }
    if {[wired_nets $inst] ne $wired} {
      error "eco: the nets of $name lost their wires: [wired_nets $inst] of $wired"
    }
    if {$old_master ne $master} {
      set old_flavour [flavour_of $old_master]
      set new_flavour [flavour_of $master]
      if {$old_flavour eq "" || $new_flavour eq "" || [lindex $old_flavour 0] ne [lindex $new_flavour 0]} {
        error "eco: the swap round resized $name from $old_master to $master"
      }
      incr swaps
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: the swap round removed cells"
  }
  return [list $swaps $slvt]
}
