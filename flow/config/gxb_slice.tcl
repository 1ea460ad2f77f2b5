# Bank slice settings

set design gxb_slice
set sdc_file constraints/gxb_slice.sdc
set clock_period 1176

# Synthesis
set rtl_files {
  rtl/gxb_slice.v
  rtl/gxb_slice_input.v
  rtl/gxb_bank.v
  rtl/gxb_return_xbar.v
  rtl/gxb_sram_256x64.v
  rtl/gxb_clock_gate.v
}
set macros {fakeram_256x64}
set blocks {}
set synth_vt {LVT}
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQN*
}

# Floorplan
# The width is the SRAM row: eight SRAMs of 16.72 um and four 5.28 um channels. The height
# comes from the first placement of the full RTL, 3965 um2 of cells with taps, held at 48% of
# the core less the SRAMs (5618 um2), so that the tree, hold and scan growth can take the
# routed slice to 56%: 3965 / 0.48 + 5618 = 13878 um2, or 332 rows over 155 um.
set die_width 155.0
set die_height 90.18
# Keep one row height between the core and the north and south edges, so that the outer
# rails and their vias lie inside the die
set core_area {0 0.27 155.0 89.91}
set sram_channel 5.28
set macro_halo 0.3
set pin_layer M3
set routing_layers M2-M5
set tap_distance 25

# Placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}
