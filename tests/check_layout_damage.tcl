# Damaged copies of a placed slice and top for the layout check
# Run as: DAMAGE=slice|top DATABASE=... OUT=... openroad -exit -no_init tests/check_layout_damage.tcl

set out $::env(OUT)
file mkdir $out
read_db $::env(DATABASE)

# Swap 40% of the slice's logic cells to SLVT, turn one SRAM and move one pin south
if {$::env(DAMAGE) eq "slice"} {
set block [ord::get_db_block]
set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![string match TAPCELL* $name]} {
    set slvt [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL"} {
      lappend candidates [list $inst $slvt]
    }
  }
}
set wanted [expr {int(0.40 * [llength $candidates])}]
foreach pair [lrange $candidates 0 [expr {$wanted - 1}]] {
  lassign $pair inst slvt
  $inst swapMaster $slvt
}
puts "check_layout_damage: swapped $wanted of [llength $candidates] slice cells to SLVT"

foreach inst [$block getInsts] {
  if {[string match *u_sram_low* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    set turned [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setOrient $turned
    puts "check_layout_damage: turned [$inst getName] to $turned"
    break
  }
}

set pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 0 $x1 $height
puts "check_layout_damage: moved rst_n to the south edge"
write_db $out/slice_damaged.odb
exit
}

# Widen the channels by 4 um, turn slice 2 and one regfile, and move one engine pin west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_slice1 u_slice3} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 4 * $dbu}] $y
}
puts "check_layout_damage: moved u_slice1 and u_slice3 4 um east"
[$block findInst u_slice2] setPlacementStatus PLACED
[$block findInst u_slice2] setOrient R0
puts "check_layout_damage: turned u_slice2 to R0"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    set turned [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
    $inst setOrient $turned
    puts "check_layout_damage: turned [$inst getName] to $turned"
    break
  }
}
set bterm [lindex [lsearch -all -inline -glob [lmap term [$block getBTerms] {$term getName}] eng_req_valid*] 0]
set pin [lindex [[$block findBTerm $bterm] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $width}]
puts "check_layout_damage: moved $bterm to the west edge"
write_db $out/top_damaged.odb
