# The threshold swap round's check (flow/eco_swap_check.tcl) on damaged copies of a database
# The copy is changed in memory only. A plain threshold swap must pass; a resize, a move, an
# added cell and, where the database has wires, a net without its wires must each stop the
# check. DATABASE names the database, LEVEL its level (by default gxb_slice).
source tests/damaged_database.tcl
source flow/eco_swap_check.tcl
set record [swap_record $block]
puts "eco_swap_damaged: $level from $::env(DATABASE), [dict size $record] cells"

proc expect {name pass} {
  global block record failures
  set stopped [catch {check_swaps $block $record} message]
  if {$pass && $stopped} {
    puts "eco_swap_damaged: FAIL $name: the check stopped on a clean copy: $message"
    incr failures
  } elseif {!$pass && !$stopped} {
    puts "eco_swap_damaged: FAIL $name: the check passed"
    incr failures
  } else {
    puts "eco_swap_damaged: $name: [expr {$pass ? "passed" : "stopped: $message"}]"
  }
}

# A buffer of the kit's L flavour, and the cells around it
set buffer ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "eco_swap_damaged: no BUFx2_ASAP7_75t_L in $::env(DATABASE)"
}
set master [$buffer getMaster]

# A threshold swap passes
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
expect "threshold swap" 1
$buffer swapMaster $master

# A resize stops the check
$buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
expect "resize" 0
$buffer swapMaster $master

# A move stops the check
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 54}] $y
expect "move" 0
$buffer setLocation $x $y

# An added cell stops the check
set added [odb::dbInst_create $block $master eco_swap_damaged_added]
expect "added cell" 0
odb::dbInst_destroy $added

# A net without its wires stops the check, where the database has wires
set wired ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wired $net
    break
  }
}
if {$wired eq ""} {
  puts "eco_swap_damaged: lost wires not run, since the database has no signal wires"
} else {
  odb::dbWire_destroy [$wired getWire]
  expect "lost wires on [$wired getName]" 0
}

if {$failures > 0} {
  puts "eco_swap_damaged: $failures damages not caught"
  exit 1
}
puts "eco_swap_damaged: every damage stopped the check"
