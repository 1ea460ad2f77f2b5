# Check of the slew round (eco_slew.tcl), shared with tests/eco_slew_damaged.tcl
# Uses flavour_of, wired_nets and swap_record of flow/eco_swap_check.tcl.

# Where an instance's signal pins stand: {pin x0 y0 x1 y1} for each, the bounding box of the
# pin's shapes in the design
proc placed_pin_shapes {inst} {
  set shapes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend shapes [list [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Each cell's master, place, wired nets and signal pin places
proc slew_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [wired_nets $inst] [placed_pin_shapes $inst]]
  }
  return $record
}

# Stop unless every cell keeps its wires and its signal pins where they stood, and only
# a size changed in its own cell and flavour: no cell added or removed, none moved but for a
# resize that keeps its pins, no flavour or function changed. Returns the number of resized
# cells.
proc check_in_place {block before} {
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      error "eco: the slew round added $name ($master)"
    }
    lassign [dict get $before $name] old_master location wired shapes
    if {[wired_nets $inst] ne $wired} {
      error "eco: the nets of $name lost their wires: [wired_nets $inst] of $wired"
    }
    if {[placed_pin_shapes $inst] ne $shapes} {
      error "eco: the pins of $name ($old_master to $master) moved"
    }
    if {$old_master eq $master} {
      if {$location ne [$inst getLocation]} {
        error "eco: the slew round moved $name"
      }
      continue
    }
    set pattern {^(.+?)x[0-9]+f?_ASAP7_75t_(L|R|SL)$}
    if {![regexp $pattern $old_master -> old_family old_flavour] || \
        ![regexp $pattern $master -> family flavour] || $old_family ne $family || $old_flavour ne $flavour} {
      error "eco: the slew round changed $name from $old_master to $master, not a size of its own cell and flavour"
    }
    incr resized
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: the slew round removed cells"
  }
  return $resized
}
