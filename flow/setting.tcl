# Print one setting of a level, for make
lassign $argv level name
source flow/config/$level.tcl
puts [set $name]
