# Slice grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]

# Rails and supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Space the M5 pairs at an eighth of an SRAM pair, so that one pair runs down the middle of
# every channel and the channels' rails reach both nets.
set strap_pitch [expr {(2 * $sram_width + $sram_channel) / 8}]
set channel_center [expr {($die_width - 4 * 8 * $strap_pitch) / 2 + $sram_width + $sram_channel / 2}]
set strap_offset [expr {fmod($channel_center - 0.156, $strap_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the SRAMs' M4 supply bars to the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
