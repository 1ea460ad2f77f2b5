# Bank slice constraints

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

# Scan enable
if {$sdc_mode eq "func"} {
  # Hold the scan enable low, so that only capture paths are timed
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
if {!$sdc_views} {
  # Leave the driver out of the timing views, since write_timing_model adds it to every arc
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request broadcast and ingress writes
# The top launches these from its issue and writer registers, so its side holds a register
# and the wire. The slice keeps about 730 ps, after uncertainty, for the ownership decode
# and the upper-half row increment ahead of its S0 registers.
set request_ports [get_ports {req_* wr_* rst_n slice_id*}]
set_input_delay {*}$outside -max 420 $request_ports
set_input_delay {*}$outside -min 0 $request_ports

# Slice number
# The top ties slice_id to a constant for each copy, so it never changes while the clock
# runs. Give its paths into the ownership decode two cycles, and keep the hold check at the
# launch edge.
set_multicycle_path -setup 2 -from [get_ports slice_id*]
set_multicycle_path -hold 1 -from [get_ports slice_id*]

# Returns and statistics
# These leave the slice from its S3 output registers. The top's M0 registers take rsp_* and
# stat_replay after the wire (650 ps), and the front end adds crd_count into its bank credit
# counters in the same cycle (700 ps). The slice's side is clock to output and the port wire.
set return_ports [get_ports {rsp_* stat_replay*}]
set_output_delay {*}$outside -max 650 $return_ports
set_output_delay {*}$outside -min 0 $return_ports
set credit_ports [get_ports crd_count*]
set_output_delay {*}$outside -max 700 $credit_ports
set_output_delay {*}$outside -min 0 $credit_ports

# Scan ports
if {$sdc_mode eq "func"} {
  set scan_inputs [get_ports scan_in*]
} else {
  set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay {*}$outside -max 420 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
