# Gather crossbar top constraints

# Mode and view selection
# The flow mode times the func clocks with scan_en left free, so that placement and repair
# buffer its net and see the shift paths. Sign-off holds scan_en in func and scan_shift.
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
set sdc_views [expr {[info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS)}]

# Core clock
if {$sdc_mode eq "scan_shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1176 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Crossings between clk and pclk
# The two clocks are asynchronous. Every path between them goes through the request and
# acknowledge handshake, whose data is held stable while the synchronized level crosses, so
# each path is bounded to one core period for setup and carries no hold check.
set core_registers [all_registers -clock clk]
set apb_registers [all_registers -clock pclk]
set_max_delay 1176 -ignore_clock_latency -from $core_registers -to $apb_registers
set_max_delay 1176 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers
set_false_path -hold -from $apb_registers -to $core_registers

# Scan enable
if {$sdc_mode eq "func"} {
  # Hold the scan enable low, so that only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
  # Give the scan enable tree the six core cycles that a 10 ns shift cycle leaves it
  # Only the flow's own mode times scan_en against the core clock. Scan enable changes only
  # in test, where both clocks shift at 10 ns, and the scan_shift mode times its 10,500
  # loads at that period. Without this, placement and repair size the tree for 1,176 ps.
  set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 5 -from [get_ports scan_en] -to [get_clocks clk]
  # The pclk flops' enable crosses from the core clock only in this mode, and the scan_shift
  # mode times it against its own 10 ns clock
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# Drivers and loads
if {!$sdc_views} {
  # Leave the driver out of timing views, since write_timing_model adds it to every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
# Flat timing gives the reference pins that the top's own final report chose, because a
# flat session's mean would take in the slices' registers.
source /opt/signoff/sdc.tcl
if {[info exists ::flat_reference]} {
  set core_outside [list -clock clk -reference_pin [get_pins [dict get $::flat_reference clk]]]
  set apb_outside [list -clock pclk -reference_pin [get_pins [dict get $::flat_reference pclk]]]
} else {
  set core_outside [at_mean_arrival clk]
  set apb_outside [at_mean_arrival pclk]
}

# Engine requests, responses and packet notices
set engine_inputs [get_ports -filter "direction == input" eng_*]
set engine_outputs [get_ports -filter "direction == output" eng_*]
set_input_delay {*}$core_outside -max 470 $engine_inputs
set_input_delay {*}$core_outside -min 0 $engine_inputs
set_output_delay {*}$core_outside -max 470 $engine_outputs
set_output_delay {*}$core_outside -min 0 $engine_outputs

# Ingress stream
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core_outside -max 588 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 588 [get_ports ing_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing_ready]

# APB slave
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# rst_n and presetn are asynchronous and only assert the reset synchronizers, which release
# on their own clocks. Bound each to half a core period so that every synchronizer of one
# reset sees it assert within the same cycle, and drop their hold checks.
set_max_delay 588 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports
# Chains 0 to 26 shift on clk and chain 27 on pclk. In scan_shift the 10 ns shift cycle
# leaves 3 ns outside the block at each end.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 27} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
if {$sdc_mode eq "scan_shift"} {
  set scan_budget 3000
} else {
  set scan_budget 588
}
if {$sdc_mode ne "func"} {
  lappend clk_scan_inputs [get_ports scan_en]
}
set_input_delay {*}$core_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$core_outside -min 0 $clk_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$core_outside -min 0 $clk_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[27]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[27]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[27]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The descriptor regfile has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
