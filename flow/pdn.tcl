# Power grid
source flow/load.tcl
read_checkpoint scan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build this level's grid
source flow/pdn_$level.tcl
pdngen
# A level may mend the grid after pdngen
if {[info procs pdn_trim_regfile_pairs] ne ""} {
  pdn_trim_regfile_pairs
}

write_db $build/pdn.odb
