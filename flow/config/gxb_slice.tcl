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
# The width is the SRAM row: eight SRAMs of 16.72 um and four channels of 7.02 um. The
# height comes from the horizontal routing supply. The banks' own logic, the return crossbar
# and the clock take about 280,000 um of M2 and M4 above the SRAM row whatever the height, and
# the supply grows with the height of the logic band above the SRAMs. At 82.08 um (the 56%
# target) global routing overflowed 12,518 times (R9). At 94.5 um it overflowed 82 times once
# the channel fences kept out the buffers of other banks, but routed nets detoured so far that
# 134 pins broke the slew limit after two timing ECO rounds (R12), so the slice keeps 99.9 um.
set die_width 162.0
set die_height 99.9
# Keep one row height between the core and the north and south edges, so that the outer
# rails and their vias lie inside the die
set core_area {0 0.27 162.0 99.63}
set sram_channel 7.02
set macro_halo 0.3
set pin_layer M3
set routing_layers M2-M5
set tap_distance 25

# Placement
set place_density 0.60
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Clock tree
# Trunks run on M4 and M5, and the estimate uses M5's resistance in place of the platform's
# 51 ohm/um.
set clock_layers M4-M5
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_master fakeram_256x64
set sram_clock_pin clk
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Timing repair
# Setup fell by up to 75 ps from placement to global routing, so the slice keeps 40 ps of
# setup margin. Hold inside a block reads worse in flat timing than alone: flat run F6 read
# -1.5 ps at FF from a write data register into its SRAM where the slice alone read +6.5 ps
# (signoff run S20), 8 ps worse, so the timing ECO rounds keep 15 ps of hold margin. With
# 12 ps after the tree as well, run R15 missed setup by 29.9 ps on the reset's paths into
# the entry clock gates, so the repair after the tree keeps 5 ps.
set setup_margin 40
set hold_margin 5
set eco_hold_margin 15
# Timing ECO: three repair rounds, each routed again, then a threshold swap round that routes
# nothing (flow/eco_swap.tcl) and keeps 5 ps of setup in hand
set eco_rounds 3
set eco_swap_margin 5
# The rounds' slew repair keeps 20% of the slew and capacitance limits in hand. R17's first
# route left a scan-enable net of 93 loads at 262 ps, under the 288 ps that 10% repairs to,
# and its third round's route doubled the net's wire delay, which left 38 pins up to 353.6 ps
# against the 320 ps limit (signoff run S32).
set eco_slew_margin 20
# The swap round keeps hold at 10 ps where it stood higher and raises it there where it
# stood lower, since flat timing reads hold inside the slice about 8 ps worse than the slice
# alone
set eco_swap_hold_margin 10

# Routing
set routing_adjustment 0.25
set layer_adjustments {}

# Fill
# Fill of each threshold flavour, since the timing ECO may swap cells to SLVT: with LVT fill
# alone, filler_placement stopped on R7's ECO with DPL-0050 (no fillers for SLVTN)
set fill_cells [lmap cell {FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5 FILLER} vt {L L R R SL SL} {
  set cell ${cell}_ASAP7_75t_$vt
}]

# Layouts merged into the GDS
set gds_files [lmap vt {L R SL} {
  set path $::env(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_${vt}_220121a.gds
}]
