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
# buffers come to 8,680 um2. The spine (338 x 52 um, less 560 um2 of regfiles) and the two
# channels hold them at about 45%. Margins of 2.16 um keep the outer rails and the pins
# clear of the slices. The die is two 162 x 99.9 um slices wide and high plus the gap, the
# spine and the margins. The core stops at the upper slices' north edge, since rails in the
# rows above them could reach no strap (PDN-0179).
set slice_gap 10.0
set spine_height 52.0
set edge_margin 2.16
set die_width 338.364
set die_height 256.23
set core_area {0 0.27 338.364 254.07}
set macro_halo 0.5
# Placement keeps off a strip this wide beside each descriptor regfile's pin edge
set regfile_pin_strip 3.0
set routing_layers M2-M7
set tap_distance 25

# Placement
set place_density 0.60
set north_port_buffer BUFx6f_ASAP7_75t_L
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* *_ASAP7_75t_R *_ASAP7_75t_SL}

# Clock tree
# Trunks run above the slices on M6 and M7, and the estimate uses M5's resistance in place
# of the platform's 51 ohm/um.
set clock_layers M4-M7
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_master fakeregfile_128x64
set sram_clock_pin {rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L
# The regfiles' clock buffers stand beyond the keep-out strip at their pin edges, and a leaf
# whose sinks stand on both sides of a regfile gets a second buffer for the far side
set sram_clock_clearance [expr {$regfile_pin_strip + 0.5}]
set clock_split_masters {fakeregfile_128x64}

# Electrical repair
# A net from the south edge's scan pins to an upper slice runs about 240 um. T7d left
# scan_in[14] behind one BUFx3 there, 341 ps from the pin to the slice, which flat run F6
# read as a 34.8 ps setup miss in func.
set max_wire_length 120

# Timing repair
# Flat timing across both levels reads the top's paths worse than the top alone does on the
# slices' views: on T10, F9 read -1.9 ps of setup from slice_rst_n_q_reg into a slice's entry
# clock gate where the top's final report read +7.3 ps at worst, and -0.9 ps of hold at FF
# from ing_data into u_ingress where it read +1.6 ps. T10 repaired with 10 ps of setup margin,
# 5 ps of hold margin and 8 ps in its timing ECO rounds. T13's routed wires read -0.7 ps of
# hold at FF on four scan inputs in u_frontend where its repair on global routes had kept
# 10 ps, and F13 read -2.4 ps at FF from a slice's response output into u_merge, so hold
# keeps 15 ps.
set setup_margin 20
set hold_margin 15
# The timed sessions read the SDC after the parasitics, as the final report and signoff do,
# so that the port budgets count from the register that those arrivals put nearest the mean
# (flow/reference.tcl), and record it for the reference check (flow/reference_check.tcl).
# A session on estimated wires may choose a register that the final wires clock up to half
# the hold margin apart from the final timing's.
set sdc_after_parasitics 1
set reference_tolerance [expr {$hold_margin / 2.0}]
set eco_hold_margin 12
# The timing ECO's slew repair keeps 20% of the slew and capacitance limits in hand
# T10's first round repaired with 10%, and its routed wires left 6 pins over the limit, which
# took a second round and route (81 minutes) to mend.
set eco_slew_margin 20
# A timing ECO round whose routed input meets timing and the electrical limits changes nothing
set eco_stop_when_met 1
# No repair round on the routed wires, only the threshold swap round, which routes nothing
# (flow/eco_swap.tcl). T11's routed wires read -18.8 ps of setup, +1.3 ps of hold and 15
# pins up to 17% over the slew limit, and swaps alone took setup to +6.3 ps. Its first repair
# round added 493 hold buffers and 68 slew buffers, and its route read 30 pins over the
# limit, some of them on nets into the channel between the upper slices that the router took
# up to M7 and back, four to five times their length (335 um of wire for 71 um between the
# pins of net281); the second round left 9.
set eco_rounds 0
# The swap round keeps the setup margin of the repairs in hand, since flat timing reads the
# top's paths into the slices worse than the top alone on the slices' views: with 5 ps, T12's
# first final database read +6.9 ps alone and -28.5 ps flat (F11, req_size[4]_reg into
# u_slice1's new_leader registers, 44 endpoints)
set eco_swap_margin $setup_margin
# The swap round keeps hold at 5 ps where it stood higher and raises it there where it stood
# lower
set eco_swap_hold_margin 5
# A slew round after the swap round sizes the drivers of the nets whose routed wires break the
# slew or capacitance limit in place, to a size of the same cell and flavour whose signal pins
# have the same shapes, and routes nothing; its check stops it if any wire or pin changes
# (flow/eco_slew.tcl, flow/eco_slew_check.tcl)
set eco_slew 1
# A mend round on the routed wires follows the slew round (flow/route_mend.tcl). Its clock part
# gives a clock net with a sink over mend_clock_slew (ps) at TT a second driver amid the far
# sinks; its hold part then puts a delay cell ahead of each endpoint below mend_hold_margin
# (ps) at FF, on the clock part's extracted wires. Each routes only the nets that it changes.
# The targets keep 12 ps of the 60 ps clock-pin slew limit and 10 ps of hold in hand for the
# difference between the round's extraction and sign-off's.
set route_mend 1
set mend_clock_slew 48
set mend_hold_margin 10

# Routing
# T11's route left 3 markers after its ten passes, the last passes taking 0.5 to 3.5 minutes
set route_passes 30
# Routed T7d read -52.7 ps of setup where its repair after the tree had left +8.8 ps, so
# the top repairs again on its global routes.
set global_route_repair 1
# The repair on global routes keeps 25% of the slew and capacitance limits in hand, and may
# use SLVT cells for setup. T9's routed wires read 64 pins over the slew limit at SS, 52
# after its first timing ECO round, most of them 5 to 13% over on select nets of the merge
# tables that span about 40 um; T11's, repaired with 15%, read 15 pins up to 17% over, since
# no repair round follows the route.
set global_route_slew_margin 25
set global_route_slvt 1
set routing_adjustment 0.25
# M7 carries the engine ports' straight columns over the upper slices and little else (8.6%
# of its tracks in T8b's global route), while the M7 straps over the slice straps take about
# a quarter of its columns there. At 0.25 the columns between the straps were full, and T8b
# routed eng_req_valid[3] along the die edge and down the channel (64 guides, 453 ps of slew
# once routed). Global routes of T8b's repaired placement at 0.1 took it straight down on M7
# (9 guides), and the overflow fell from 2,094 to 1,573.
set layer_adjustments {M7 0.1}

# Fill
# Fill of each threshold flavour, since the timing ECO may swap cells to SLVT: with LVT fill
# alone, filler_placement stopped on R7's ECO with DPL-0050 (no fillers for SLVTN)
set fill_cells [lmap cell {FILLERxp5 FILLER FILLERxp5 FILLER FILLERxp5 FILLER} vt {L L R R SL SL} {
  set cell ${cell}_ASAP7_75t_$vt
}]

# Layouts merged into the GDS
set gds_files [concat [lmap vt {L R SL} {
  set path $::env(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_${vt}_220121a.gds
}] build/gxb_slice/final.gds]
