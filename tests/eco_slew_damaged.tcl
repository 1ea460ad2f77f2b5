# The slew round's check (flow/eco_slew_check.tcl) on damaged copies of a database
# The copy is changed in memory only. An in-place resize of an INVx1 to INVx2, which keeps its
# pins, must pass; a resize that moves a pin, a move, a change of flavour, an added cell and,
# where the database has wires, a net without its wires must each stop the check. DATABASE
# names the database, LEVEL its level (by default gxb_slice).
source tests/damaged_database.tcl
source flow/eco_swap_check.tcl
source flow/eco_slew_check.tcl
set record [slew_record $block]
puts "eco_slew_damaged: $level from $::env(DATABASE), [dict size $record] cells"

proc expect {name pass} {
  global block record failures
  set stopped [catch {check_in_place $block $record} message]
  if {$pass && $stopped} {
    puts "eco_slew_damaged: FAIL $name: the check stopped on a clean copy: $message"
    incr failures
  } elseif {!$pass && !$stopped} {
    puts "eco_slew_damaged: FAIL $name: the check passed"
    incr failures
  } else {
    puts "eco_slew_damaged: $name: [expr {$pass ? "passed" : "stopped: $message"}]"
  }
}

# An inverter and a buffer of the kit's L flavour
foreach kind {INVx1 BUFx2} {
  set found($kind) ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "${kind}_ASAP7_75t_L"} {
      set found($kind) $inst
      break
    }
  }
  if {$found($kind) eq ""} {
    error "eco_slew_damaged: no ${kind}_ASAP7_75t_L in $::env(DATABASE)"
  }
}
set inverter $found(INVx1)
set buffer $found(BUFx2)

# Nothing changed passes, and so does an in-place resize of the inverter
expect "no change" 1
$inverter swapMaster [$db findMaster INVx2_ASAP7_75t_L]
if {[lsearch {MY R180} [$inverter getOrient]] >= 0} {
  lassign [$inverter getLocation] x y
  $inverter setLocation [expr {$x - 54}] $y
  expect "in-place resize" 1
  $inverter setLocation $x $y
} else {
  expect "in-place resize" 1
}
$inverter swapMaster [$db findMaster INVx1_ASAP7_75t_L]

# A resize that moves a pin stops the check
$buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
expect "resize moving a pin" 0
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

# A flavour change stops the check
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
expect "flavour change" 0
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_L]

# A move stops the check
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 54}] $y
expect "move" 0
$buffer setLocation $x $y

# An added cell stops the check
set added [odb::dbInst_create $block [$buffer getMaster] eco_slew_damaged_added]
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
  puts "eco_slew_damaged: lost wires not run, since the database has no signal wires"
} else {
  odb::dbWire_destroy [$wired getWire]
  expect "lost wires on [$wired getName]" 0
}

if {$failures > 0} {
  puts "eco_slew_damaged: $failures damages not caught"
  exit 1
}
puts "eco_slew_damaged: every damage stopped the check"
