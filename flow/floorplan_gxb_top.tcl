# Top macros and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster gxb_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Snap a coordinate in um to a multiple of the given pitch, in database units
proc snap {value pitch} {
  global dbu
  return [expr {round(round($value / $pitch) * $pitch * $dbu)}]
}

# Place the slices in two rows around the spine
# Slices 0 and 1 form the lower row with their pins north. Slices 2 and 3 are mirrored
# about x, so their pins face south onto the spine. The x positions sit on a multiple of
# the M3 pitch and the site width, so the slices' pins stay on the top's tracks.
set grid 0.108
set column_x(0) $edge_margin
set column_x(1) [expr {$edge_margin + $slice_width + $slice_gap}]
set lower_y $edge_margin
set upper_y [expr {$edge_margin + $slice_height + $spine_height}]
foreach slice [get_cells -filter "ref_name == gxb_slice" *] {
  regexp {u_slice(\d)} [get_full_name $slice] -> index
  set inst [sta::sta_to_db_inst $slice]
  if {$index < 2} {
    $inst setOrient R0
    $inst setLocation [snap $column_x($index) $grid] [snap $lower_y 0.27]
  } else {
    $inst setOrient MX
    $inst setLocation [snap $column_x([expr {$index - 2}]) $grid] [snap $upper_y 0.27]
  }
  $inst setPlacementStatus FIRM
}
set channel_west [expr {[snap $column_x(0) $grid] / double($dbu) + $slice_width}]
set channel_east [expr {[snap $column_x(1) $grid] / double($dbu)}]
set channel_center [expr {($channel_west + $channel_east) / 2}]
set spine_bottom [expr {[snap $lower_y 0.27] / double($dbu) + $slice_height}]
set spine_top [expr {[snap $upper_y 0.27] / double($dbu)}]

# Place the descriptor regfiles in the spine's row of bumps, each between a VDD and a VSS bump
# Each faces the spine's middle, where the writer and the front end stand. They stand against
# the upper row,
# which leaves the lower part of the spine free for the ingress bus.
# Each regfile draws about 11 mA, and most of its drop lies in the M8 and M9 mesh between it
# and the bumps. The spine's row of the 50 um bump array (scripts/write_power_sources.py,
# five rows for any slice of 90 to 100 um) holds VDD at x = 10 and 110 um and VSS at
# x = 60 um. Side by side between the first two bumps, as in T7d, both regfiles drew on the
# same two bumps and u_regfile1 read 11.6 mV of VDD drop by estimate (G2); with one regfile
# in each of the first two gaps the worst read 9.7 mV (G4). Each stands 20 um from its VDD
# bump, which feeds two M9 straps of its net where the VSS bump feeds three.
# u_regfile1 stands in the spine's last gap, west of the VDD bump at x = 310 um, and faces
# west toward the spine's middle, as u_regfile0 faces east from the first gap. Between the
# ends the spine carries the slices' request, return and write buses lengthwise, and a
# regfile leaves them only M6 over two thirds of the spine's height: in the second gap, right
# under the upper slice's 128 write data pins (x = 57 to 109 um), the top's global routes of
# T9 and T10a overflowed 1,284 and 1,441 times within x = 80 to 100 um, where T9's route left
# 22 of its 23 markers, and in the third gap T10b's overflowed 2,239 times within x = 120 to
# 140 um. At u_regfile0, at the west end, they overflowed 170 to 300 times, and none east of
# x = 200 um.
set regfile_master [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile_master getWidth] / double($dbu)}]
set regfile_height [expr {[$regfile_master getHeight] / double($dbu)}]
set regfile_y [expr {$spine_top - $macro_halo - 1.0 - $regfile_height}]
set bump_pitch 50.0
set first_bump 10.0
set regfile_centres [list [expr {$first_bump + 20.0}] \
  [expr {$first_bump + 6 * $bump_pitch - 20.0}]]
set regfile_orients {MY R0}
foreach regfile [get_cells -filter "ref_name == fakeregfile_128x64" *] {
  regexp {u_regfile(\d)} [get_full_name $regfile] -> index
  set x [expr {[lindex $regfile_centres $index] - $regfile_width / 2}]
  # place_macro puts the M4 pins on the routing tracks, without which the router found no
  # path into them (DRT-0255)
  set inst [sta::sta_to_db_inst $regfile]
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] \
    -orientation [lindex $regfile_orients $index]
  $inst setPlacementStatus FIRM

  # Keep placement off a strip beside the regfile's pin edge
  # About 150 M4 pins stand on one 33.6 um edge. With the spine's cells packed up to the
  # halo there, T8b's global route overflowed 1,058 times in the 20 um around u_regfile1
  # (x = 80 to 100 um), and its detailed route left 64 of its 65 markers over that edge, on
  # M6 and M2 to M4.
  set box [$inst getBBox]
  set pin_x 0
  set pin_count 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] || [$term isOutputSignal]} {
      set pin_x [expr {$pin_x + [lindex [$term getAvgXY] 1]}]
      incr pin_count
    }
  }
  set strip [expr {round($regfile_pin_strip * $dbu)}]
  if {$pin_x / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
    set strip_x [list [$box xMax] [expr {[$box xMax] + $strip}]]
  } else {
    set strip_x [list [expr {[$box xMin] - $strip}] [$box xMin]]
  }
  lappend placement_keepouts [list [lindex $strip_x 0] [$box yMin] [lindex $strip_x 1] [$box yMax]]
}

# Place a row of pins along one edge, centered on a coordinate, alternating layers
proc place_pin_row {pins edge center pitch layers} {
  global die_width die_height
  set start [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
  set count 0
  foreach pin $pins {
    set along [expr {$start + $count * $pitch}]
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr count
  }
}

proc bus_pins {bus high low} {
  set pins {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend pins "$bus\[$bit\]"
  }
  return $pins
}

# Snapping to tracks is reported for every pin, which says nothing here
suppress_message PPL 70

# Place the engine pins on the north edge over the upper channel, grouped by engine
source flow/engine_pins.tcl
set engine_pins {}
foreach group [engine_pin_groups] {
  lappend engine_pins {*}[lindex $group 1]
}
place_pin_row $engine_pins north $channel_center $engine_pin_pitch [list $engine_pin_layer]

# Place the ingress pins on the west edge across the spine
# Beat words 2, 3, 6 and 7 feed the upper slices and sit to the north, words 0, 1, 4 and 5
# feed the lower slices and sit to the south, with the framing bits between them.
set ingress_pins {}
foreach word {2 3 6 7} {
  lappend ingress_pins {*}[bus_pins ing_data [expr {64 * $word + 63}] [expr {64 * $word}]]
}
lappend ingress_pins ing_valid ing_ready ing_sop ing_eop {*}[bus_pins ing_bytes 5 0] \
  {*}[bus_pins ing_time 23 0] {*}[bus_pins ing_port 7 0]
foreach word {0 1 4 5} {
  lappend ingress_pins {*}[bus_pins ing_data [expr {64 * $word + 63}] [expr {64 * $word}]]
}
# Count from the north, since the list runs north to south
set ingress_pins [lreverse $ingress_pins]
place_pin_row $ingress_pins west [expr {($spine_bottom + $spine_top) / 2}] 0.09 {M4 M6}

# Place the APB, clock, reset and scan pins on the south edge below the lower channel
# The core clock sits at the middle, so its tree enters the spine up the channel.
set south_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_pins apb_paddr 11 0] \
  [bus_pins apb_pwdata 31 0] [bus_pins apb_prdata 31 0] apb_pready apb_pslverr]
set south_east [concat rst_n scan_en [bus_pins scan_in 27 0] [bus_pins scan_out 27 0]]
set south_pins [concat $south_pins clk $south_east]
set clock_offset [expr {([llength $south_pins] - 1) / 2.0 - [llength $south_pins] + [llength $south_east] + 1}]
set south_pitch 0.128
place_pin_row $south_pins south [expr {$channel_center + $clock_offset * $south_pitch}] $south_pitch {M5 M7}
