# Extraction of a routed database for the threshold swap round
# The swap round (eco_swap.tcl) reads these parasitics in a session of its own, since
# extract_parasitics drops the router's patches from the session's database, which the swap
# round writes out (signoff run S25 found no patch on wires that a session had extracted).
source flow/load.tcl
set swap_from $::env(SWAP_FROM)
read_checkpoint $swap_from
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$swap_from.spef
