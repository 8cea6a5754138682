# Parasitics of the routed block

source [file join [file dirname [info script]] flow_setup.tcl]
read_views slow

# The repair's first round reads the routed block, its second round the
# first round's result
set routed 5_2_route
if { [info exists ::env(REPAIR_ROUND)] && $::env(REPAIR_ROUND) == 2 } {
  set routed 5_3_route_repair
}
read_db $build_dir/$routed.odb

# Extract in a session of its own
# Extraction drops the router's patches from the wires in memory, and a
# detailed route after it in the same session finds broken nets.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$routed.spef
puts "Wrote $build_dir/$routed.spef"
