# Floorplan and scan check of a placed level
# Run as: LEVEL=gxb_slice DATABASE=build/gxb_slice/placed.odb openroad -exit -no_init scripts/check_floorplan.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/platform.tcl
source flow/config/$level.tcl
source scripts/floorplan_rules.tcl

# Read the views and the database
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $macro_lef($macro)
}
foreach block $blocks {
  read_lef build/$block/views/$block.lef
}
if {![file exists $database]} {
  puts "check_floorplan: FAIL database: $database does not exist"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set rule_passed 0
set rule_failed 0
set rule_names {}
puts "check_floorplan: $level from $database"

# Apply the rules of the level
if {$level eq "gxb_slice"} {
  check_pin_sides {* north} M5
  check_routing_setting M5
  check_keepouts 0.3
  check_scan_flops
  check_scan_chains [dict get $scan_chain_counts $level] $scan_chain_limit
  check_slice
} else {
  check_pin_sides {eng_* north ing_* west apb_* south pclk south presetn south clk south \
    rst_n south scan_* south} M7
  check_routing_setting M7
  check_keepouts 0.3
  check_scan_flops
  check_scan_chains [dict get $scan_chain_counts $level] $scan_chain_limit
  check_top
}

puts "$rule_passed passed, $rule_failed failed"
if {$rule_failed > 0} {
  puts "check_floorplan: failed rules $rule_names"
  exit 1
}
