# Detailed routing of the replay-age ECO
set ::clock_tree_built 1
source flow/load.tcl
read_checkpoint eco_placed
set block [ord::get_db_block]
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# Drop the wires of the nets whose pins an earlier try found without an access point
# A pin that the router finds without an access point stops it (DRT-1231), on kept nets too.
# The make rule lists each such pin and runs this stage again.
set no_access $build/reports/eco_age_no_access.txt
if {[file exists $no_access]} {
  set file [open $no_access]
  set pins [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set term NULL
    if {$inst ne "NULL"} {
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    }
    if {$term eq "NULL"} {
      error "eco: $pin of $no_access is not in the database"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco: [$net getName] loses its wires, since $pin had no access point"
    }
  }
}

source flow/eco_age_wires.tcl

# Route every net globally, in place of the guides of the ECO's session
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $build/reports/eco_age_route_congestion.rpt
route_all eco_age
write_db $build/eco_age_routed.odb
time_wires eco_age
