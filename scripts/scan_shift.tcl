# Scan shift bench generator

# Write only the cell wrappers of a netlist when called with -cells
set cells_only [expr {[lindex $argv 0] eq "-cells"}]
if {$cells_only} {
  set out_dir [lindex $argv 1]
  set netlists [lrange $argv 2 end]
} else {
  lassign $argv level out_dir chain_file slice_chain_file
  set netlists [lrange $argv 4 end]
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set model_dir tb/models
set errors 0

# Print the first 20 errors and count the rest
proc fail {message} {
  global errors
  if {$errors < 20} {
    puts "scan_shift: ERROR $message"
  }
  incr errors
}

# Drop the escapes of a flat name, as OpenROAD and the netlist write it differently
proc plain_name {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc verilog_name {name} {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}

# Read one chain file into a dict of chain number to element list
proc read_chains {path allow_blocks} {
  if {![file readable $path]} {
    fail "chain file $path is missing"
    return {}
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines 0] ne "chain\tposition\tkind\tname\tdetail"} {
    fail "$path: the header line is not chain, position, kind, name, detail"
    return {}
  }
  set chains {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] == 4} {
      lappend fields {}
    }
    lassign $fields chain position kind name detail
    if {![string is digit -strict $chain] || ![string is digit -strict $position]} {
      fail "$path line $number: cannot parse \"$line\""
      continue
    }
    # Keep the row's place in its chain, so that one bad row gives one error
    if {[llength $fields] != 5} {
      fail "$path line $number: cannot parse \"$line\""
      set kind unparsed
    }
    set chain [scan $chain %d]
    set expected 0
    if {[dict exists $chains $chain]} {
      set expected [llength [dict get $chains $chain]]
    }
    if {[scan $position %d] != $expected} {
      fail "$path line $number: chain $chain position $position, expected $expected"
    }
    set kinds {port flop}
    if {$allow_blocks} {
      lappend kinds block
    }
    if {$kind ni $kinds && $kind ne "unparsed"} {
      fail "$path line $number: kind \"$kind\" is not one of $kinds"
    }
    dict lappend chains $chain [list $kind [plain_name $name] [string trim $detail]]
  }

  # Check the order of ports and the masters of every chain
  set count [dict size $chains]
  for {set chain 0} {$chain < $count} {incr chain} {
    if {![dict exists $chains $chain]} {
      fail "$path: chains are not numbered 0 to [expr {$count - 1}], chain $chain is missing"
      continue
    }
    set elements [dict get $chains $chain]
    if {[lindex $elements 0] ne [list port "scan_in\[$chain\]" {}] ||
        [lindex $elements end] ne [list port "scan_out\[$chain\]" {}]} {
      fail "$path: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    foreach element [lrange $elements 1 end-1] {
      lassign $element kind name detail
      if {$kind eq "port"} {
        fail "$path: chain $chain has port $name inside the chain"
      } elseif {$kind eq "flop" && ![regexp {^SDFH[^_]*_ASAP7_75t_[A-Z]+$} $detail]} {
        fail "$path: chain $chain flop $name has master \"$detail\", not an SDFH cell"
      } elseif {$kind eq "block" &&
                !([regexp {^u_slice[0-3]$} $name] && [regexp {^[0-3]$} $detail])} {
        fail "$path: chain $chain block \"$name\" chain \"$detail\" is not a slice chain"
      }
    }
  }
  return $chains
}

# Read the instances of every module of a netlist
proc read_netlist {path} {
  global instances
  if {![file readable $path]} {
    fail "netlist $path is missing"
    return
  }
  set channel [open $path]
  set module {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_]\w*)} $line -> module]} {
      dict set instances $module {}
      continue
    }
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name] &&
        $master ni {module input output inout wire reg assign}} {
      dict set instances $module [plain_name $name] $master
    }
  }
  close $channel
}

set instances {}
foreach netlist $netlists {
  read_netlist $netlist
}

# Read the port lists of the kit's cell models and the names of the project's models
set kit_ports {}
set module {}
foreach path [concat [glob $kit_dir/asap7sc7p5t_*.v] $kit_dir/empty.v] {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^module\s+(\w+)\s*(?:\(([^)]*)\))?} $line -> module ports]} {
      dict set kit_ports $module [list [regsub -all {\s} $ports {}] {} {}]
    } elseif {[regexp {^\s*(endmodule|primitive)} $line]} {
      set module {}
    } elseif {$module ne "" && [regexp {^\s*(input|output)\s+([^;]*);} $line -> direction names]} {
      set entry [dict get $kit_ports $module]
      lset entry [expr {$direction eq "input" ? 1 : 2}] \
        [concat [lindex $entry [expr {$direction eq "input" ? 1 : 2}]] [split [regsub -all {\s} $names {}] ,]]
      dict set kit_ports $module $entry
    }
  }
  close $channel
}
set own_models {}
foreach path [glob $model_dir/*.v] {
  set channel [open $path]
  foreach {- module} [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]] {
    lappend own_models $module
  }
  close $channel
}

# Write a wrapper for every cell of the netlist that the kit models under its RVT name
# Flop outputs get a 20 ps delay. The kit models have zero delay, so a flop behind a deeper
# clock tree branch could otherwise take its neighbour's new value, by the event order alone.
set masters {}
dict for {module list} $instances {
  dict for {name master} $list {
    dict set masters $master 1
  }
}
set wrappers [open $out_dir/cells.v w]
puts $wrappers "// Generated by scripts/scan_shift.tcl from the kit's cell models"
puts $wrappers "`timescale 1ns/1ps"
foreach master [lsort [dict keys $masters]] {
  if {[dict exists $instances $master] || $master in $own_models} {
    continue
  }
  # Blocks held as RTL come from elsewhere in the cells-only use
  if {![regexp {_ASAP7_75t_[A-Z]+$} $master]} {
    if {!$cells_only} {
      fail "cell $master has no model in the netlists or $model_dir"
    }
    continue
  }
  set kit_name [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_R]
  set flop [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
  if {![dict exists $kit_ports $kit_name]} {
    fail "cell $master has no model in $kit_dir or $model_dir"
    continue
  }
  if {$kit_name eq $master} {
    if {$flop} {
      fail "flop $master is the kit's own model, which has no clock to output delay"
    }
    continue
  }
  lassign [dict get $kit_ports $kit_name] ports inputs outputs
  if {$ports eq ""} {
    puts $wrappers "module $master;\nendmodule"
    continue
  }
  puts $wrappers "module $master ([join [split $ports ,] {, }]);"
  foreach {direction names} [list input $inputs output $outputs] {
    if {$names ne ""} {
      puts $wrappers "  $direction [join $names {, }];"
    }
  }
  set connections {}
  foreach port [split $ports ,] {
    if {$flop && $port in $outputs} {
      puts $wrappers "  wire ${port}_model;"
      puts $wrappers "  assign #0.02 $port = ${port}_model;"
      lappend connections ".$port\(${port}_model)"
    } else {
      lappend connections ".$port\($port)"
    }
  }
  puts $wrappers "  $kit_name model ([join $connections {, }]);"
  puts $wrappers "endmodule"
}
close $wrappers

if {$cells_only} {
  exit [expr {$errors > 0}]
}

if {![dict exists $instances $level]} {
  fail "no module $level in $netlists"
}
if {$level eq "gxb_top" && ![dict exists $instances gxb_slice]} {
  fail "no module gxb_slice in $netlists"
}

# Expand each chain into its flops, with the slice chains at the top
set chains [read_chains $chain_file [expr {$level eq "gxb_top"}]]
set slice_chains {}
if {$level eq "gxb_top"} {
  set slice_chains [read_chains $slice_chain_file 0]
  if {[dict size $slice_chains] != 4} {
    fail "$slice_chain_file has [dict size $slice_chains] chains, not 4"
  }
}
set expected_chains [dict get {gxb_slice 4 gxb_top 28} $level]
if {[dict size $chains] != $expected_chains} {
  fail "$chain_file has [dict size $chains] chains, not $expected_chains"
}

set flops {}
set used_blocks {}
dict for {chain elements} $chains {
  set list {}
  foreach element [lrange $elements 1 end-1] {
    lassign $element kind name detail
    if {$kind eq "flop"} {
      lappend list [list {} $name $detail]
    }
    if {$kind ne "block"} {
      continue
    }
    if {[dict exists $used_blocks $name.$detail]} {
      fail "chain $chain passes $name chain $detail, which chain [dict get $used_blocks $name.$detail] passes too"
    }
    dict set used_blocks $name.$detail $chain
    if {![dict exists $instances gxb_top $name] || [dict get $instances gxb_top $name] ne "gxb_slice"} {
      fail "chain $chain passes $name, which is not a gxb_slice instance of gxb_top"
    }
    if {[dict exists $slice_chains $detail]} {
      foreach slice_element [lrange [dict get $slice_chains $detail] 1 end-1] {
        lassign $slice_element - slice_name slice_master
        lappend list [list $name $slice_name $slice_master]
      }
    }
  }
  dict set flops $chain $list
}

# Match the chain flops against the netlist, both ways
# Timing repair may resize a flop after stitching, so only its cell type is compared.
set seen {}
dict for {chain list} $flops {
  foreach flop $list {
    lassign $flop block name master
    set module [expr {$block eq "" ? $level : "gxb_slice"}]
    set key $block/$name
    if {[dict exists $seen $key]} {
      fail "flop $name of $module is on chain [dict get $seen $key] and on chain $chain"
      continue
    }
    dict set seen $key $chain
    dict set seen $module/$name $chain
    if {![dict exists $instances $module $name]} {
      fail "chain $chain flop $name is not an instance of $module"
    } elseif {![string match SDFH* [dict get $instances $module $name]]} {
      fail "chain $chain flop $name is [dict get $instances $module $name] in the netlist, $master in the chain file"
    }
  }
}
foreach module [expr {$level eq "gxb_top" ? {gxb_top gxb_slice} : {gxb_slice}}] {
  if {![dict exists $instances $module]} {
    continue
  }
  set missing 0
  dict for {name master} [dict get $instances $module] {
    if {[string match SDF* $master] && ![dict exists $seen $module/$name]} {
      if {$missing < 5} {
        fail "scan flop $name of $module is on no chain"
      }
      incr missing
    }
  }
  if {$missing > 5} {
    fail "[expr {$missing - 5}] more scan flops of $module are on no chain"
  }
}

# Write the chain lengths and one probe for every flop
set bench [open $out_dir/chains.vh w]
puts $bench "// Generated by scripts/scan_shift.tcl from $chain_file"
set longest 0
set flop_count 0
dict for {chain list} $flops {
  set longest [expr {max($longest, [llength $list])}]
  incr flop_count [llength $list]
}
puts $bench "localparam CHAIN_COUNT = [dict size $flops];"
puts $bench "localparam FLOP_COUNT = $flop_count;"
puts $bench "localparam LONGEST = $longest;"
puts $bench "integer chain_length \[0:CHAIN_COUNT - 1\];"
puts $bench "initial begin"
dict for {chain list} $flops {
  puts $bench "  chain_length\[$chain\] = [llength $list];"
}
puts $bench "end"
puts $bench "task check_flops(input integer edges);"
puts $bench "  begin"
dict for {chain list} $flops {
  set position 0
  foreach flop $list {
    lassign $flop block name
    incr position
    set path [expr {$block eq "" ? "dut" : "dut.$block"}]
    set label [expr {$block eq "" ? $name : "$block.$name"}]
    puts $bench "    check_flop($chain, $position, $path.[verilog_name $name].QN, edges, \"$label\");"
  }
}
puts $bench "  end"
puts $bench "endtask"
close $bench

foreach chain [lsort -integer [dict keys $flops]] {
  puts "scan_shift: chain $chain has [llength [dict get $flops $chain]] flops"
}
puts "scan_shift: $flop_count flops on [dict size $flops] chains, longest $longest"
if {$errors > 0} {
  puts "scan_shift: $errors errors in the chain file or the netlist"
  exit 1
}
