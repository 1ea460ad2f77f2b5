# Floorplan check on a damaged copy of the placed slice
# The copy is changed in memory only. Each damage must make its rule fail.

set level gxb_slice
source flow/platform.tcl
source flow/config/$level.tcl
source scripts/floorplan_rules.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macros {
  read_lef $macro_lef($macro)
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rule_passed 0
set rule_failed 0
set rule_names {}

# Turn one SRAM, move one pin to the south edge, and put back one plain flop
set sram [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : ""}}] *u_sram_low*] 0]
[$block findInst $sram] setPlacementStatus PLACED
[$block findInst $sram] setOrient R0
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 0 $x1 $height
odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] damaged_flop
set routing_layers M2-M6

check_pin_sides {* north} M5
check_routing_setting M5
check_scan_flops
check_slice

# Every damaged rule must have failed
set expected {pin_sides routing_layers scan_flops sram_orientation}
set missed {}
foreach name $expected {
  if {$name ni $rule_names} {
    lappend missed $name
  }
}
if {[llength $missed] > 0} {
  puts "check_floorplan_damaged: FAIL the damage was not seen by $missed"
  exit 1
}
puts "check_floorplan_damaged: PASS every damage was seen ($expected)"
