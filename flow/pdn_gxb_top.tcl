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
# Three more M5 pairs between each two of the spine's over the descriptor regfiles
# Each regfile draws about 11 mA through its M4 bars. With one pair of the spine's crossing
# it, joined to M8 by seven stacks of three cuts, the top's ir run S9 read 26.9 mV of VSS
# drop at u_regfile0.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set first [expr {int(ceil(($x0 - $strap_offset) / $strap_pitch)) - 1}]
  for {set k $first} {$strap_offset + $k * $strap_pitch < $x1} {incr k} {
    foreach quarter {1 2 3} {
      set x [expr {$strap_offset + ($k + $quarter / 4.0) * $strap_pitch}]
      if {$x >= $x0 && $x + 0.312 <= $x1} {
        add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
          -offset [format %.3f $x] -number_of_straps 1
      }
    }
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
add_pdn_connect -grid slice -layers {M5 M8} -cut_pitch 0.078 -max_rows 3

# Join the regfiles' M4 supply bars to the M5 straps above them
define_pdn_grid -name regfile -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid regfile -layers {M4 M5}
# Over the regfiles the stacks from M5 to M8 keep six rows of cuts
# Whole-width stacks there cut M6 over the regfiles into short gaps, and the top's global
# route then read 1,832 overflows on M6 around them, against 102 with three rows.
add_pdn_connect -grid regfile -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
