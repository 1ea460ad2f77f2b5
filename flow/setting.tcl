# Print one setting of a level, for make, or the default that a third argument gives where
# the level has no such setting
lassign $argv level name default
source flow/config/$level.tcl
if {![info exists $name] && [llength $argv] == 3} {
  puts $default
} else {
  puts [set $name]
}
