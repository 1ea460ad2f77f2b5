# Slice macros, keep-outs and pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Place the SRAM row along the south edge, bank 0 in the west
# The low SRAM of each bank is mirrored so that both pin edges face the bank's channel,
# and neighbouring pairs stand back to back.
set pair_width [expr {2 * $sram_width + $sram_channel}]
set sram_y [expr {round([lindex $core_area 1] * $dbu)}]
set row_margin [expr {($die_width - 4 * $pair_width) / 2}]
foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
  set name [get_full_name $sram]
  regexp {gen_bank\[(\d)\]\.u_bank\.u_sram_(low|high)} $name -> bank half
  set x [expr {$row_margin + $bank * $pair_width}]
  if {$half eq "low"} {
    set orientation MY
  } else {
    set x [expr {$x + $sram_width + $sram_channel}]
    set orientation R0
  }
  # place_macro puts the pins on the routing tracks. Placed off the tracks, the router
  # found no path into the east SRAM's pins (DRT-0255).
  set inst [sta::sta_to_db_inst $sram]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$sram_y / double($dbu)}]] \
    -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {$half eq "low"} {
    set channel_west($bank) [$box xMax]
    set channel_x($bank) [expr {[$box xMax] / double($dbu)}]
  } else {
    set channel_east($bank) [$box xMin]
  }
}

# Fence each bank's write data register, read mux and read register into its channel
# Only these cells may stand between the two SRAMs' pin edges, which leaves the channel's
# tracks to the wires that run down it.
foreach bank {0 1 2 3} {
  set site_width [expr {[[lindex [$block getRows] 0] getSpacing]}]
  set halo [expr {$macro_halo * $dbu}]
  set x0 [expr {round(ceil(($channel_west($bank) + $halo) / $site_width) * $site_width)}]
  set x1 [expr {round(floor(($channel_east($bank) - $halo) / $site_width) * $site_width)}]
  set region [odb::dbRegion_create $block read_channel_$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $sram_y $x1 [expr {$sram_y + round($sram_height * $dbu)}]
  set group [odb::dbGroup_create $region read_channel_$bank]

  set prefix "gen_bank\[$bank\].u_bank"
  set registers [get_cells [list $prefix.read_data*_reg $prefix.read_high_reg]]
  set cone [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] \
    -only_cells -flat -levels 2]
  set write_registers [get_fanin -to [get_pins $prefix.u_sram_high.u_macro/wd_in*] \
    -only_cells -flat -startpoints_only]
  set write_gates [get_fanin -to [get_pins -of_objects $write_registers -filter "name == CLK"] \
    -only_cells -flat -levels 1]
  set write_registers [concat $write_registers [get_cells -quiet $write_gates -filter "ref_name =~ ICG*"]]
  # The buffers and inverters between the write data registers and the SRAM pins join too.
  # Synthesis drives the pins from the registers' QN through an inverter. Outside the fence,
  # in run R7, each bank's 64 inverters stood about 20 um north of the channel, so every
  # write data net left the channel through its mouth and came back to the SRAM pins.
  set write_path {}
  foreach pin [get_pins $prefix.u_sram_high.u_macro/wd_in*] {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        break
      }
      lappend write_path $cell
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  puts "floorplan: bank $bank has [llength [lsort -unique $write_path]] cells on its write data paths"
  set members 0
  foreach cell [lsort -unique [concat $registers $cone $write_registers $write_path]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[get_property $cell ref_name] eq "fakeram_256x64" || [$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    incr members
  }
  puts "floorplan: bank $bank read channel holds $members cells"

  # Keep cells off the channel's mouth
  # In run R5 most routing shorts lay within 2 um above the SRAM row at the channels' edges,
  # where the SRAMs' control pins and about 140 channel wires turn into the logic above.
  # It starts on the first whole row above the SRAMs' halo, since the endcaps of the rows cut
  # by the halo stand below it.
  set mouth [expr {round(2.0 * $dbu)}]
  set keepout_y 1e30
  foreach row [$block getRows] {
    set row_y [lindex [$row getOrigin] 1]
    if {$row_y >= $sram_y + round(($sram_height + $macro_halo) * $dbu) && $row_y < $keepout_y} {
      set keepout_y $row_y
    }
  }
  lappend placement_keepouts [list [expr {$channel_west($bank) - $mouth}] $keepout_y \
    [expr {$channel_east($bank) + $mouth}] [expr {$keepout_y + round(2.16 * $dbu)}]]
}

# Place the pins along the north edge, grouped by engine and by written word
# Engines 0 to 3 take the west end and 4 to 7 the east end, each with its request and
# return bits together. Word s of the beat feeds banks 0 and 2 and sits between their
# channels, and word s+4 feeds banks 1 and 3 and sits between theirs.
proc engine_pins {engine} {
  set pins [list "req_valid\[$engine\]"]
  foreach {bus width} {req_word 13 req_byte 3 req_size 2 req_tag 4} {
    for {set bit [expr {$width * ($engine + 1) - 1}]} {$bit >= $width * $engine} {incr bit -1} {
      lappend pins "$bus\[$bit\]"
    }
  }
  lappend pins "rsp_valid\[$engine\]"
  foreach {bus width} {rsp_tag 4 rsp_data 32} {
    for {set bit [expr {$width * ($engine + 1) - 1}]} {$bit >= $width * $engine} {incr bit -1} {
      lappend pins "$bus\[$bit\]"
    }
  }
  return $pins
}

proc bus_pins {bus high low} {
  set pins {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend pins "$bus\[$bit\]"
  }
  return $pins
}

proc place_pin_row {pins center} {
  global pin_pitch pin_layer die_height
  set track 0.036
  set start [expr {$center - ([llength $pins] - 1) * $pin_pitch / 2.0}]
  foreach pin $pins {
    set x [expr {0.009 + round(($start - 0.009) / $track) * $track}]
    place_pin -pin_name $pin -layer $pin_layer -location [list $x $die_height] -force_to_die_boundary
    set start [expr {$start + $pin_pitch}]
  }
}

set pin_pitch 0.18
set west_engines {}
set east_engines {}
foreach engine {0 1 2 3} {
  lappend west_engines {*}[engine_pins $engine]
  lappend east_engines {*}[engine_pins [expr {$engine + 4}]]
}
set engine_span [expr {[llength $west_engines] * $pin_pitch}]
place_pin_row $west_engines [expr {1.0 + $engine_span / 2}]
place_pin_row $east_engines [expr {$die_width - 1.0 - $engine_span / 2}]

set word_low [concat "wr_valid\[0\]" [bus_pins wr_data 63 0]]
set word_high [concat "wr_valid\[1\]" [bus_pins wr_data 127 64]]
place_pin_row $word_low [expr {($channel_x(0) + $channel_x(2) + $sram_channel) / 2}]
place_pin_row $word_high [expr {($channel_x(1) + $channel_x(3) + $sram_channel) / 2}]

set center_pins [concat clk rst_n [bus_pins slice_id 1 0] wr_odd [bus_pins wr_row 8 0] \
  [bus_pins crd_count 15 0] [bus_pins stat_replay 3 0] scan_en [bus_pins scan_in 3 0] \
  [bus_pins scan_out 3 0]]
place_pin_row $center_pins [expr {$die_width / 2}]
