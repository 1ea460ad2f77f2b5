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

# Port budgets by group, in ps: the largest input or output delay, and the least
# They were set once from flat timing of both levels with extracted parasitics (run F5),
# halfway between what the top produces and what the slice meets. Where the top's side did
# not fit (req_valid, scan_in), the slice keeps 10 ps under what it met and the top's side
# must shorten. Returns keep 10 ps of hold for the top, since flat timing read the merge's
# hold on slice return data 0.7 ps short.
set slice_budgets {
  req_byte    {input  370 0}
  req_size    {input  375 0}
  req_tag     {input  645 0}
  req_valid   {input  395 0}
  req_word    {input  405 0}
  rst_n       {input  370 0}
  slice_id    {input  420 0}
  wr_data     {input  560 0}
  wr_odd      {input  485 0}
  wr_row      {input  630 0}
  wr_valid    {input  650 0}
  scan_in     {input  820 0}
  scan_en     {input  420 0}
  crd_count   {output 755 0}
  rsp_data    {output 550 -10}
  rsp_tag     {output 560 -10}
  rsp_valid   {output 590 -10}
  stat_replay {output 730 0}
  scan_out    {output 800 0}
}

# Request broadcast, ingress writes and returns
# The top launches requests and writes from its issue and writer registers, and its M0
# registers and bank credit counters take the returns. The slice's side is its ownership
# decode ahead of S0, and clock to output from S3 and the credit registers.
foreach {group budget} $slice_budgets {
  lassign $budget direction latest least
  if {$group in {scan_in scan_en}} {
    continue
  }
  set ports [get_ports $group*]
  if {$direction eq "input"} {
    set_input_delay {*}$outside -max $latest $ports
    set_input_delay {*}$outside -min $least $ports
  } else {
    set_output_delay {*}$outside -max $latest $ports
    set_output_delay {*}$outside -min $least $ports
  }
}

# Slice number
# The top ties slice_id to a constant for each copy, so it never changes while the clock
# runs. Give its paths into the ownership decode two cycles, and keep the hold check at the
# launch edge.
set_multicycle_path -setup 2 -from [get_ports slice_id*]
set_multicycle_path -hold 1 -from [get_ports slice_id*]

# Scan ports
# In func the scan enable is held by case analysis, so only the scan inputs take a delay.
set scan_groups [expr {$sdc_mode eq "func" ? {scan_in} : {scan_in scan_en}}]
foreach group $scan_groups {
  set ports [get_ports $group*]
  set_input_delay {*}$outside -max [lindex [dict get $slice_budgets $group] 1] $ports
  set_input_delay {*}$outside -min 0 $ports
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
