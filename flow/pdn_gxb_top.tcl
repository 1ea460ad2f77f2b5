# Top grid

# Rails, M5 straps in the spine and channels, and the M8 and M9 mesh with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Line the spine's M5 pairs up with the slices' own M5 supply pins, so that the straps in
# the rows between a slice and the die edge meet the slice's pins and not their spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_straps {}
foreach box [[[[ord::get_db] findMaster gxb_slice] findMTerm VDD] getMPins] {
  foreach shape [$box getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M5"} {
      lappend slice_straps [$shape xMin]
    }
  }
}
set slice_straps [lsort -integer -unique $slice_straps]
set strap_pitch [expr {([lindex $slice_straps 1] - [lindex $slice_straps 0]) / double($dbu)}]
set slice_x [lindex [[$block findInst u_slice0] getLocation] 0]
set strap_offset [expr {fmod(($slice_x + [lindex $slice_straps 0]) / double($dbu), $strap_pitch)}]
puts "pdn: M5 pairs at a $strap_pitch um pitch from x = $strap_offset um"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset
# Seven more M5 pairs between each two of the spine's over the descriptor regfiles
# Each regfile draws about 11 mA through its M4 bars. With one pair of the spine's crossing
# it, joined to M8 by seven stacks of three cuts, the top's ir run S9 read 26.9 mV of VSS
# drop at u_regfile0. Three more pairs with stacks of six rows of cuts read 8.9 mV (S22), but
# the six-row landings on M6 took the tracks over the regfile in bands, and T9's route left
# its M6 markers beside them; seven more pairs with stacks of three rows keep the number of
# cuts and halve the bands. The core grid draws them over the spine's whole height, and
# pdn_trim_regfile_pairs then drops their stacks to the rails beyond the regfile's height
# after pdngen: T10's second timing ECO round left its 3 markers between such stacks in the
# rows below u_regfile0 (M3 to VSS, x = 28.2 to 30.0 um). A grid of each regfile's own takes
# the spine's pairs off the regfile and leaves the rows above it without a VSS strap
# (PDN-0179).
set regfile_pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set first [expr {int(ceil(($x0 - $strap_offset) / $strap_pitch)) - 1}]
  for {set k $first} {$strap_offset + $k * $strap_pitch < $x1} {incr k} {
    foreach eighth {1 2 3 4 5 6 7} {
      set x [expr {$strap_offset + ($k + $eighth / 8.0) * $strap_pitch}]
      if {$x >= $x0 && $x + 0.312 <= $x1} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
          -offset [format %.3f $x] -number_of_straps 1
        lappend regfile_pairs [list [expr {round($x * $dbu)}] [expr {round(($x + 0.312) * $dbu)}] \
          [$box yMin] [$box yMax]]
      }
    }
  }
}

# Drop the added pairs' stacks to the rails beyond their regfiles' height
# Called by pdn.tcl after pdngen. The pairs themselves and their stacks to M8 stay, as do the
# rails' own M1 to M2 cuts: cutting the pairs back to the regfiles' height as well left 150
# rail pieces beside u_regfile0 without a supply path (PSM-0038).
proc pdn_trim_regfile_pairs {} {
  global regfile_pairs
  set block [ord::get_db_block]
  set dropped 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set pair {}
        foreach candidate $regfile_pairs {
          lassign $candidate px0 px1
          if {$cx >= $px0 && $cx <= $px1} {
            set pair $candidate
            break
          }
        }
        if {$pair eq ""} {
          continue
        }
        lassign $pair px0 px1 y0 y1
        if {$cy >= $y0 && $cy <= $y1} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in {M2 M3 M4}} {
            odb::dbSBox_destroy $box
            incr dropped
          }
        } elseif {[[$box getTechLayer] getName] in {M3 M4} && [$box xMax] - [$box xMin] <= $px1 - $px0} {
          odb::dbSBox_destroy $box
          incr dropped
        }
      }
    }
  }
  puts "pdn: [llength $regfile_pairs] added M5 pairs over the regfiles, $dropped of their cuts and landings to the rails beyond the regfiles dropped"
  if {$dropped == 0} {
    error "pdn: no stack of an added M5 pair beyond a regfile was found"
  }
}
# The M8 and M9 straps stand as close as the kit allows. At 1.6 um wide on a 25 um pitch,
# each net covered 6% of either layer, and at signoff's 0.4 ohm per square the straps alone
# dropped about 35 mV by estimate between the bumps (the top's ir run S5 read 10.1% VDD).
# 1.8 um stays below the width at which the kit asks for two cuts from below (1.805 um), and
# wires of 1 um or more on a long parallel run keep 1 um apart, so each net now covers 32%.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 4.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Space the cuts of the stacks above M6 as the kit's rules need
# Each stack from M5 to M8 keeps to three rows of cuts, so that its M6 and M7 landings block a
# few tracks and not the strap's width. With whole-width stacks at every crossing of the
# close M8 straps, run T4 at global route read 1,730 overflows on M6 (T3 with 25 um M8: 272
# in all), in the upper channel and the spine's middle, where the engine and slice buses run.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slices' M5 supply straps to the M8 mesh above them
# The macro grids keep no halo, so that the spine's M5 straps run up to the slices' and the
# regfiles' edges. With the placement halo here, they stopped 0.5 um short of the upper
# slices and the regfiles, the two rails of the spine's top row met no strap and were fed
# along M1 and M2 from the die's edges and the channel, and the top's ir run S5 read
# 150 mV of VSS drop on those rows (y = 153.6 um).
define_pdn_grid -name slice -macro -cells gxb_slice -voltage_domains CORE -halo {0 0 0 0}

# Find the slice's M5 supply straps, which stand in pairs of both nets
set slice_master [[ord::get_db] findMaster gxb_slice]
foreach net {VDD VSS} {
  set strap_edges($net) {}
  foreach pin [[$slice_master findMTerm $net] getMPins] {
    foreach shape [$pin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M5" && [$shape getDY] > 10 * [$shape getDX]} {
        lappend strap_edges($net) [list [$shape xMin] [$shape xMax]]
        set strap_bottom [$shape yMin]
        set strap_top [$shape yMax]
      }
    }
  }
  set strap_edges($net) [lsort -integer -index 0 $strap_edges($net)]
}
lassign {VDD VSS} left_net right_net
if {[lindex $strap_edges(VSS) 0 0] < [lindex $strap_edges(VDD) 0 0]} {
  lassign {VSS VDD} left_net right_net
}
set left_strap [lindex $strap_edges($left_net) 0]
set right_strap [lindex $strap_edges($right_net) 0]
set pair_gap [expr {([lindex $right_strap 0] - [lindex $left_strap 1]) / double($dbu)}]
set slice_pitch [expr {([lindex $strap_edges($left_net) 1 0] - [lindex $left_strap 0]) \
  / double($dbu)}]
set strap_length [expr {($strap_top - $strap_bottom) / double($dbu)}]
puts "pdn: slice straps $left_net and $right_net [format %.3f $pair_gap] um apart, pitch \
[format %.3f $slice_pitch] um, [format %.2f $strap_length] um long"

# Draw M7 straps over each slice strap pair and join them to the M8 mesh
# Signoff's IR analysis feeds a slice's current into each of its supply straps at three
# points: both ends and the middle. With stacks of three cuts only at the M8 crossings,
# 5.6 um apart, that current ran up to 2.8 um along the 0.12 um M5 strap and then up one
# stack, which took about 9 of the top's 15 mV at the slices (estimate G0). Each M7 strap
# covers the slice strap of its net and grows away from the pair, since the kit wants
# 0.072 um between M7 wires this wide, which the pair's own gap gives.
set overlay_width 0.544
set overlay_offset [expr {[lindex $left_strap 1] / double($dbu) - $overlay_width / 2}]
add_pdn_stripe -grid slice -layer M7 -width $overlay_width -spacing $pair_gap \
  -pitch $slice_pitch -offset $overlay_offset -nets [list $left_net $right_net]
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

# Join the slice straps to the M7 straps by M6 pairs at both ends and every eighth between
# With M7 straps in this grid pdngen draws no stacks from M5 straight to M8, so these rows
# are the slice straps' only joints to the top. They fall on the analysis' three feed
# points. Rows every sixteenth, about as far apart as the M8 straps, read 0.1 mV less and
# 284 more global routing overflows on T7d's placement (G5).
# A macro grid's -offset places a strap's centre, while pdngen checks the offset plus the
# pair's width against the grid's height, so the upper pair ends 0.146 um below the slice's
# edge. The lower pair keeps the same distance, which also keeps both clear of the slice's
# M3 pins on its spine edge.
set connector_width 0.288
set connector_pair [expr {2 * $connector_width + 0.072}]
set edge_gap [expr {$connector_width / 2 + 0.002}]
set connector_count 8
set connector_rows [list [expr {$edge_gap + $connector_width / 2}]]
for {set row 1} {$row < $connector_count} {incr row} {
  lappend connector_rows \
    [expr {$row * $strap_length / $connector_count - 0.036 - $connector_width / 2}]
}
lappend connector_rows [expr {$strap_length - $connector_pair - 0.002}]
foreach row $connector_rows {
  add_pdn_stripe -grid slice -layer M6 -width $connector_width -spacing 0.072 \
    -pitch [expr {2 * $connector_pair}] -offset [format %.3f $row] -number_of_straps 1 \
    -nets {VSS VDD}
}
add_pdn_connect -grid slice -layers {M5 M6} -cut_pitch 0.078
# Space the V6 arrays apart in x, since pdngen's arrays between M6 and M7 straps break the
# deck's via spacing (V6.S.1-2-3), which only the sign-off DRC reads
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the regfiles' M4 supply bars to the M5 straps above them
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid regfile -layers {M4 M5}
# Over the regfiles the stacks from M5 to M8 keep three rows of cuts, as elsewhere
# Whole-width stacks there cut M6 over the regfiles into short gaps, and the top's global
# route then read 1,832 overflows on M6 around them, against 102 with three rows.
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078 -max_rows 3
