# The mend round's check (flow/eco_mend_check.tcl) on damaged copies of a database
# The copy is changed in memory only. The clean copy and one with a listed added buffer must
# pass; an unlisted added cell, a listed cell that is no buffer, a listed name that is no new
# cell, a moved cell, a changed master and a removed cell must each stop the check. With the
# pattern of allowed masters that the hold part of the routed-wire mend round gives
# (flow/route_mend.tcl), a listed delay cell must pass, and a listed buffer must stop it.
# DATABASE names the database, LEVEL its level (by default gxb_slice).
source tests/damaged_database.tcl
source flow/eco_mend_check.tcl
set record [mend_record $block]
puts "eco_mend_damaged: $level from $::env(DATABASE), [dict size $record] cells"

proc expect {name pass added {allowed ""}} {
  global block record failures
  if {$allowed eq ""} {
    set stopped [catch {check_mend $block $record $added} message]
  } else {
    set stopped [catch {check_mend $block $record $added $allowed} message]
  }
  if {$pass && $stopped} {
    puts "eco_mend_damaged: FAIL $name: the check stopped on a clean copy: $message"
    incr failures
  } elseif {!$pass && !$stopped} {
    puts "eco_mend_damaged: FAIL $name: the check passed"
    incr failures
  } else {
    puts "eco_mend_damaged: $name: [expr {$pass ? "passed" : "stopped: $message"}]"
  }
}

# A placed buffer of the L flavour, and masters to add and swap
set victim ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L" && [$inst getPlacementStatus] eq "PLACED"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "eco_mend_damaged: the database has no placed BUFx2_ASAP7_75t_L"
}
set buffer [$db findMaster BUFx6f_ASAP7_75t_L]
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set other_flavour [$db findMaster BUFx2_ASAP7_75t_SL]
set delay_cell [$db findMaster [lindex $mend_delay_cells 1]]
set hold_pattern [mend_allowed $mend_delay_cells]
foreach {name master} [list buffer $buffer inverter $inverter flavour $other_flavour \
    "delay cell" $delay_cell] {
  if {$master eq "NULL"} {
    error "eco_mend_damaged: the kit has no $name master"
  }
}

expect clean 1 {}

set new [odb::dbInst_create $block $buffer mend_test_0]
expect listed_buffer 1 {mend_test_0}
expect unlisted_buffer 0 {}
odb::dbInst_destroy $new

set new [odb::dbInst_create $block $inverter mend_test_1]
expect listed_inverter 0 {mend_test_1}
odb::dbInst_destroy $new

set new [odb::dbInst_create $block $delay_cell mend_test_2]
expect listed_delay_cell_default 0 {mend_test_2}
expect listed_delay_cell_hold 1 {mend_test_2} $hold_pattern
odb::dbInst_destroy $new

set new [odb::dbInst_create $block $buffer mend_test_3]
expect listed_buffer_hold 0 {mend_test_3} $hold_pattern
odb::dbInst_destroy $new

expect listed_old_cell 0 [list [$victim getName]]

lassign [$victim getLocation] x y
$victim setLocation [expr {$x + 54}] $y
expect moved 0 {}
$victim setLocation $x $y

$victim swapMaster $other_flavour
expect flavour 0 {}
$victim swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

expect restored 1 {}

odb::dbInst_destroy $victim
expect removed 0 {}

if {$failures > 0} {
  puts "eco_mend_damaged: $failures cases went wrong"
  exit 1
}
puts "eco_mend_damaged: all cases as expected"
