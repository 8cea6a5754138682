# Hold repair on the routed block

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb func {slow fast}

# Time on the parasitics extracted from the routes at each corner
foreach role {slow fast} {
  read_spef -corner $role $build_dir/5_2_route.spef
}
report_corner_slacks "Routed"

# Repair hold where the routes made it worse
# Routing moved the fast corner's hold by up to 30 ps from the global
# routes' estimate. New buffers are routed incrementally, and the final
# stage times the result on fresh parasitics.
# Transitions over 150 ps (the A0 target, below the 180 ps limit) are
# repaired in the same incremental round.
set slew_misses [sta::max_slew_violation_count]
puts "Routed: $slew_misses pins over the transition limit"
if { [sta::worst_slack -min] < 0 || $slew_misses > 0 } {
  global_route -start_incremental
  repair_design -slew_margin 17 -cap_margin 10
  repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
}

# Check that every net is routed
if { ![design_is_routed] } {
  utl::error FLW 703 "Nets are unrouted after hold repair."
}

# Connect the supplies of new cells
global_connect

save_stage 5_3_route_repair.odb
