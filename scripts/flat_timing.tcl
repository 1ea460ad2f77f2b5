# Flat timing of the top and its slices
# Run as: SDC_MODE=func FLAT_CORNER=SS sta -no_splash -no_init -exit scripts/flat_timing.tcl
# scripts/flat_timing.sh runs every mode and corner and names the inputs.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Kit views; the file leaves its own loop variable corner behind
source flow/platform.tcl

set mode [setting SDC_MODE func]
set corner [setting FLAT_CORNER SS]
set top_netlist [setting FLAT_TOP_NETLIST build/gxb_top/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/gxb_slice/final.v]
set top_spef [setting FLAT_TOP_SPEF build/gxb_top/final.spef]
set slice_spef [setting FLAT_SLICE_SPEF build/gxb_slice/final.spef]
set sdc_file [setting FLAT_SDC constraints/gxb_top.sdc]
set development [setting FLAT_DEVELOPMENT 0]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set out [setting FLAT_OUT build/checks/flat_timing]/${mode}_$corner
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
file mkdir $out

set failed {}
set summary [open $out/summary.txt w]
proc note {line} {
  global summary
  puts "flat_timing: $line"
  puts $summary "flat_timing: $line"
  flush $summary
}
proc check {name passed detail} {
  global failed
  if {$passed} {
    note "PASS $name: $detail"
  } else {
    note "FAIL $name: $detail"
    lappend failed $name
  }
}
proc finish {} {
  global failed development summary mode corner
  if {$development} {
    note "development run: missing parasitics and ideal clocks are allowed, so this is no sign-off result"
  }
  if {[llength $failed] > 0} {
    note "FAIL $mode $corner: [llength $failed] failed ([join $failed {, }])"
    close $summary
    exit 1
  }
  note "PASS $mode $corner"
  close $summary
  exit 0
}

# Format a time in ps, or its infinite value
proc ps {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.1f $value]
  }
  return $value
}

note "mode $mode, corner $corner, top $top_netlist, slice $slice_netlist"
if {$mode ni {func scan_shift} || $corner ni {SS FF}} {
  check session 0 "mode must be func or scan_shift and corner SS or FF"
  finish
}
if {$ideal_clocks && !$development} {
  check clocks 0 "ideal clocks are allowed only in a development run (FLAT_DEVELOPMENT=1)"
  finish
}

# Check that every input file is there
set missing {}
foreach file [list $top_netlist $slice_netlist $sdc_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
check input_files [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing [join $missing {, }]" : "netlists and constraints found"}]
set spef_files {}
foreach file [list $top_spef $slice_spef] {
  if {$file eq "none"} {
    continue
  }
  if {[file readable $file]} {
    lappend spef_files $file
  }
}
set have_parasitics [expr {[llength $spef_files] == 2}]
if {!$have_parasitics} {
  set detail "parasitics are missing (top $top_spef, slice $slice_spef), so wires count as zero"
  if {$development} {
    note "NOTE parasitics: $detail"
  } else {
    check parasitics 0 $detail
  }
}
if {[llength $failed] > 0} {
  finish
}

# Read the kit at one corner and the memory macros
sta::set_thread_count 2
suppress_msg 1212
foreach lib $liberty($corner) {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $macro_lib($macro)
}

# Link the top over the slice's own netlist
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design gxb_top} message]} {
  check link 0 $message
  finish
}

# Check that each slice is its netlist, not a black box
set wrong {}
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq ""} {
    lappend wrong "$slice missing"
  } elseif {[get_property $cell ref_name] ne "gxb_slice" || ![get_property $cell is_hierarchical]} {
    lappend wrong "$slice links to [get_property $cell ref_name] as a black box"
  } elseif {[llength [get_cells -quiet $slice/*]] == 0} {
    lappend wrong "$slice is empty"
  }
}
check slice_netlists [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong {, }] : "[llength $slices] copies of the gxb_slice netlist"}]

# Check that every leaf cell has a Liberty view
# Physical-only cells (taps, fill, decap) have no Liberty cell and link as empty boxes.
set counts {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  dict incr counts [get_property $cell ref_name]
}
set unknown {}
set physical 0
dict for {master count} $counts {
  if {[llength [get_lib_cells -quiet */$master]] > 0} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical $count
  } else {
    lappend unknown "$master ($count)"
  }
}
set leaf_count [tcl::mathop::+ {*}[dict values $counts]]
check cell_views [expr {[llength $unknown] == 0}] \
  "$leaf_count leaf cells, $physical physical-only, without a Liberty view: [expr {[llength $unknown] ? [join $unknown {, }] : {none}}]"

# Check that every slice port is connected in the top
set open_inputs {}
set open_outputs {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set outer [get_nets -quiet -of_objects $pin]
    set driven 0
    set loaded 0
    if {$outer ne "" && $outer ne "NULL"} {
      if {[llength [get_ports -quiet -of_objects $outer]] > 0} {
        set driven 1
        set loaded 1
      }
      foreach other [get_pins -quiet -of_objects $outer] {
        if {[get_property $other is_hierarchical]} {
          continue
        }
        if {[get_property $other direction] eq "output"} {
          set driven 1
        } else {
          set loaded 1
        }
      }
    }
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input" && !$driven} {
      lappend open_inputs $name
    }
    if {[get_property $pin direction] eq "output" && !$loaded} {
      lappend open_outputs $name
    }
  }
}
check slice_inputs_driven [expr {[llength $open_inputs] == 0}] \
  "[llength $open_inputs] slice inputs without a driver in the top [lrange $open_inputs 0 5]"
note "slice outputs without a load in the top: [llength $open_outputs] [lrange $open_outputs 0 5]"
if {[llength $failed] > 0} {
  finish
}

# Read the parasitics of the top and of each slice copy
proc read_parasitics {} {
  global top_spef slice_spef slices
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}
if {$have_parasitics} {
  read_parasitics
}

# Take the top's reference pins for the port budgets
# The top's final report wrote the registers that its own session measured the budgets
# from. A development run without that file keeps the flat session's mean and says so.
set reference_file [setting FLAT_REFERENCE build/gxb_top/reports/clock_reference.tsv]
if {[file exists $reference_file]} {
  set ::flat_reference [dict create]
  set channel [open $reference_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\t(\S+)$} $line -> clock_name pin_name]} {
      dict set ::flat_reference $clock_name $pin_name
    } elseif {$line ne ""} {
      check clock_reference 0 "$reference_file has a line that is not a clock and a pin: $line"
    }
  }
  close $channel
  set found {}
  set missing {}
  foreach clock_name {clk pclk} {
    if {![dict exists $::flat_reference $clock_name]} {
      lappend missing "$clock_name (not in the file)"
    } elseif {[llength [get_pins -quiet [dict get $::flat_reference $clock_name]]] != 1} {
      lappend missing "$clock_name ([dict get $::flat_reference $clock_name] not in the netlist)"
    } else {
      lappend found "$clock_name [dict get $::flat_reference $clock_name]"
    }
  }
  check clock_reference [expr {[llength $missing] == 0}] \
    "from $reference_file: [join [concat $found $missing] {, }]"
  if {[llength $missing] > 0} {
    finish
  }
} elseif {$development} {
  note "no $reference_file, so the port budgets count from the flat session's mean clock arrival"
} else {
  check clock_reference 0 "$reference_file does not exist"
  finish
}

# Read the constraints of the mode
# The SDC measures the mean clock arrival, so the parasitics come first. They are read only
# once: read again after the SDC, this OpenSTA doubled the wire capacitance of some slice
# nets (F14 read 44.1 fF on a net of 25.3 fF and failed setup inside the slices by 337 ps).
set ::env(SDC_MODE) $mode
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file

# Give the slice SRAMs the derate of the slice's own constraints
# The top's SDC derates only its regfiles, and fakeram_256x64 has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}
note "clocks [expr {$ideal_clocks ? {ideal} : {propagated}}]: [lmap clock [all_clocks] {get_full_name $clock}]"

# Check the parasitic annotation
# An unannotated driver whose net has no load carries no path, so it is listed but passes.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net carries the port's name in the top netlist
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  if {[llength [get_ports -quiet -filter "direction == output" -of_objects $net]] > 0} {
    return 1
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other is_hierarchical] || [get_property $other direction] ne "output"} {
      return 1
    }
  }
  return 0
}
if {$have_parasitics} {
  report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
  set report [open $out/parasitics.rpt]
  set text [read $report]
  close $report
  set unannotated [regexp -inline {Found (\d+) unannotated drivers} $text]
  set partial [regexp -inline {Found (\d+) partially unannotated drivers} $text]
  if {[llength $unannotated] != 2 || [llength $partial] != 2} {
    check parasitic_annotation 0 "report_parasitic_annotation gave no counts, see $out/parasitics.rpt"
  } else {
    set loaded {}
    set unloaded {}
    foreach {line name} [regexp -all -inline -line {^ (\S+)$} $text] {
      if {[has_loads [string map {\\ {}} $name]]} {
        lappend loaded $name
      } else {
        lappend unloaded $name
      }
    }
    note "drivers without parasitics and without loads, which no path uses: [llength $unloaded] [lrange $unloaded 0 5]"
    check parasitic_annotation [expr {[llength $loaded] == 0 && [lindex $partial 1] == 0}] \
      "[llength $loaded] unannotated drivers with loads and [lindex $partial 1] partially annotated drivers [lrange $loaded 0 5]"
  }
}

# Report the worst slack of the mode and corner
# Setup is timed at SS, hold at SS and FF.
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
foreach side $checks {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  check $kind [expr {$worst >= 0.0}] \
    "worst slack [ps $worst] ps, total negative [ps $total] ps, $count failing endpoints"
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$kind.rpt
  report_checks -path_delay $side -group_path_count 500 -sort_by_slack -format end > $out/${kind}_endpoints.rpt
}

# Report the worst paths across the slice boundary
set slice_inputs [get_pins -filter "direction == input" [lmap slice $slices {string cat $slice/*}]]
set slice_outputs [get_pins -filter "direction == output" [lmap slice $slices {string cat $slice/*}]]
foreach side $checks {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  foreach {crossing pins} [list top_to_slice $slice_inputs slice_to_top $slice_outputs] {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      check ${crossing}_$kind 0 "no timed path crosses the boundary"
      continue
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set path_pins [lreverse [[$end path] pins]]
    set start_pin [lindex $path_pins 0]
    foreach pin $path_pins {
      if {[get_property $pin is_register_clock]} {
        set start_pin $pin
        break
      }
    }
    set start_pin [get_full_name $start_pin]
    check ${crossing}_$kind [expr {$slack >= 0.0}] \
      "worst slack [ps $slack] ps, from $start_pin to [get_full_name [$end pin]]"
    report_checks -path_delay $side -through $pins -group_path_count 10 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${crossing}_$kind.rpt
  }
}

# Measure the mean clock arrival at each slice's registers
# The slice's port budgets count from this mean, so the port times below are taken
# against it. SRAM clock pins are left out, as the slice's own constraints do.
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return $value
  }
  return ""
}
# With ideal clocks the arrival at a clock pin is the unbuffered net's delay, which the
# checks don't use, so the mean is zero there.
set register_clocks [all_registers -clock_pins]
foreach slice $slices {
  if {$ideal_clocks} {
    set latency($slice) 0.0
    continue
  }
  set sum 0.0
  set count 0
  foreach pin $register_clocks {
    if {![string match $slice/* [get_full_name $pin]] || \
        [get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
      continue
    }
    set early [pin_time $pin arrival_min_rise]
    set late [pin_time $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  set latency($slice) [expr {$count ? $sum / $count : 0.0}]
  note "$slice mean clock arrival [ps $latency($slice)] ps over $count registers"
}

# Write the arrival and required time at each slice port
# A port's times are taken at its first leaf pin inside the slice: the loads of an input
# port's net, the driver of an output port's net. OpenSTA has no timing point on the
# hierarchical pin itself, so the slice's wire from the port to that pin is included.
set period [get_property [get_clocks clk] period]
set table [open $out/slice_ports.tsv w]
puts $table [join {slice port direction leaf_pins arrival_late required_late setup_slack \
  arrival_early hold_slack mean_clock_arrival period} "\t"]
set unconstrained 0
foreach slice $slices {
  foreach port [get_pins $slice/*] {
    set direction [get_property $port direction]
    set name [string range [get_full_name $port] [string length $slice/] end]
    if {$name eq "clk"} {
      continue
    }
    set inner [get_nets -quiet $slice/$name]
    set leaves {}
    if {$inner ne "" && $inner ne "NULL"} {
      foreach pin [get_pins -quiet -of_objects $inner] {
        if {[get_property $pin is_hierarchical]} {
          continue
        }
        set pin_direction [get_property $pin direction]
        if {($direction eq "input" && $pin_direction eq "input") || \
            ($direction eq "output" && $pin_direction eq "output")} {
          lappend leaves $pin
        }
      }
    }
    set arrival_late ""
    set required_late ""
    set setup_slack ""
    set arrival_early ""
    set hold_slack ""
    foreach pin $leaves {
      foreach transition {rise fall} {
        set late [pin_time $pin arrival_max_$transition]
        set slack [pin_time $pin slack_max_$transition]
        if {$late ne "" && $slack ne ""} {
          set required [expr {$late + $slack}]
          if {$arrival_late eq "" || $late > $arrival_late} {
            set arrival_late $late
          }
          if {$required_late eq "" || $required < $required_late} {
            set required_late $required
          }
          if {$setup_slack eq "" || $slack < $setup_slack} {
            set setup_slack $slack
          }
        }
        set early [pin_time $pin arrival_min_$transition]
        set slack [pin_time $pin slack_min_$transition]
        if {$early ne "" && $slack ne ""} {
          if {$arrival_early eq "" || $early < $arrival_early} {
            set arrival_early $early
          }
          if {$hold_slack eq "" || $slack < $hold_slack} {
            set hold_slack $slack
          }
        }
      }
    }
    if {$setup_slack eq "" && $hold_slack eq ""} {
      incr unconstrained
    }
    puts $table [join [list $slice $name $direction [llength $leaves] [ps $arrival_late] \
      [ps $required_late] [ps $setup_slack] [ps $arrival_early] [ps $hold_slack] \
      [ps $latency($slice)] [ps $period]] "\t"]
  }
}
close $table
note "slice port times in $out/slice_ports.tsv, $unconstrained ports without a timed path"

finish
