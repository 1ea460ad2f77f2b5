# Netlists as BLIF for the replay-age ECO
yosys -import
source flow/platform.tcl

# Read every cell and macro as a black box with its pin directions
foreach lib $liberty(SS) {
  read_liberty -lib -overwrite $lib
}
foreach macro [array names macro_lib] {
  read_liberty -lib -overwrite $macro_lib($macro)
}
design -save cells

# Write each netlist with its cell names, one bit to a net
foreach {netlist blif} $::env(ECO_NETLISTS) {
  design -load cells
  read_verilog $netlist
  hierarchy -check
  write_blif -conn -cname $blif
}
