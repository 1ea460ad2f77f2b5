# Synthesis
yosys -import

set level $::env(LEVEL)
set build build/$level
source flow/platform.tcl
source flow/config/$level.tcl
file mkdir $build/reports

# Read cells and every kit macro as black boxes, since the RTL of a hardened block may
# name macros that this level doesn't hold
set libs {}
foreach vt $synth_vt {
  lappend libs {*}[lsearch -all -inline $liberty(SS) *_${vt}_SS_*]
}
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}
foreach macro [array names macro_lib] {
  read_liberty -lib -overwrite $macro_lib($macro)
}

# Read the RTL, with hardened blocks as black boxes
set slang_args [list --top $design]
foreach block $blocks {
  lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Elaborate and optimize without mapping
# Carry chains take the Kogge-Stone lookahead, since the default one ripples through the
# base add and the row increment.
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Name each flip-flop after its output bit, so that later scripts can find it
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flip-flops and logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
dfflibmap -liberty [lsearch -inline $libs *SEQ*] {*}$dont_use_args
opt
setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.898"
close $constraints
abc -D $clock_period -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args

# Drop the parameters of hardened block instances, which their views don't have
foreach block $blocks {
  set cells [tee -q -s result.string dump t:$block]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$block
  }
}

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
check -assert -mapped

# Report and write the netlist
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
