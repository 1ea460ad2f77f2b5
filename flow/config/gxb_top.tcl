# Gather crossbar top settings

set design gxb_top
set sdc_file constraints/gxb_top.sdc
set clock_period 1176

# Synthesis
# The slices are hardened blocks, so their RTL only gives the black box its ports.
set rtl_files [lsort [glob rtl/*.v]]
set macros {fakeregfile_128x64}
set blocks {gxb_slice}
set synth_vt {LVT}
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQN*
}

# Floorplan
# The slices stand in two rows of two, 10 um apart, with the spine between the rows. The
# first synthesis gave the top 7,640 um2 of its own cells, which placed with scan, taps and
# buffers come to 8,680 um2. The spine (324 x 52 um, less 560 um2 of regfiles) and the two
# channels hold them at about 48%. Margins of 2.16 um keep the outer rails and the pins
# clear of the slices.
set slice_gap 10.0
set spine_height 52.0
set edge_margin 2.16
set die_width 324.0
set die_height 236.52
set core_area {0 0.27 324.0 236.25}
set macro_halo 0.5
set routing_layers M2-M7
set tap_distance 25

# Placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}
