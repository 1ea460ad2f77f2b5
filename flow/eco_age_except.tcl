# Frozen-table exceptions of the replay-age ECO
# Replaces the list between the two marker lines of the ECO level's configuration with the
# one that flow/eco_age.tcl wrote for its last run.
lassign $argv fragment_path config_path
set begin "# Exceptions written by make eco-frozen-except from the ECO run's reports/eco_age_frozen.toml"
set end "# End of the exceptions written by make eco-frozen-except"

set file [open $fragment_path]
set fragment [string trimright [read $file] \n]
close $file
set file [open $config_path]
set lines [split [string trimright [read $file] \n] \n]
close $file

set first [lsearch -exact $lines $begin]
set last [lsearch -exact $lines $end]
if {$first < 0 || $last < $first} {
  puts stderr "eco: $config_path has no exception markers"
  exit 1
}
set lines [lreplace $lines [expr {$first + 1}] [expr {$last - 1}] {*}[split $fragment \n]]
set file [open $config_path w]
puts $file [join $lines \n]
close $file
puts "eco: [regexp -all -line {^  "} $fragment] exceptions written to $config_path"
