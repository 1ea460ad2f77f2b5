# Arbitration loop slack of a routed slice
# Run as: LEVEL=gxb_slice NUM_THREADS=4 openroad -exit -no_init scripts/arbitration_loop.tcl
# DATABASE and SPEF default to the level's final database and its extracted parasitics. The
# loop is every path that starts and ends at a bank's registers, and every path from a
# register into a bank's SRAM inputs, timed in func at SS with the signoff constraints.

set ::clock_tree_built 1
set ::env(SDC_MODE) func
set ::env(CORNER) SS
source flow/load.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
foreach file [list $database $spef] {
  if {![file readable $file]} {
    puts "arbitration_loop: FAIL $file is missing"
    exit 1
  }
}
read_db $database
read_spef $spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Find the banks' registers and SRAM inputs
set bank_registers {}
foreach cell [all_registers -cells] {
  if {[string match gen_bank* [get_full_name $cell]]} {
    lappend bank_registers $cell
  }
}
set sram_inputs [get_pins -quiet -filter "direction == input" \
  -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x64" gen_bank*]]
if {[llength $bank_registers] == 0 || [llength $sram_inputs] == 0} {
  puts "arbitration_loop: FAIL no bank registers or SRAM inputs found"
  exit 1
}
puts "arbitration_loop: [llength $bank_registers] bank registers, [llength $sram_inputs] SRAM input pins"

# Report the worst path of each part
set bank_data_pins [get_pins -quiet -filter "direction == input && is_clock == 0" \
  -of_objects $bank_registers]
set results {}
foreach {part from to} [list \
    "register to register" $bank_registers $bank_data_pins \
    "into the SRAM inputs" [all_registers] $sram_inputs] {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "arbitration_loop: FAIL no path $part"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [expr {[get_property $path slack] * 1.0}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "arbitration_loop: %s %+.1f ps, from %s to %s" $part $slack $start $end]
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded -digits 1
  lappend results $slack
}
puts [format "arbitration_loop: worst %+.1f ps" [tcl::mathfunc::min {*}$results]]
