# Detailed routing

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set ::clock_tree_built 1
open_stage 5_1_grt.odb
if { ![grt::have_routes] } {
  utl::error FLW 701 "5_1_grt.odb holds no global routes."
}

# Route with the guides of the global router
# A block's additions may cap the router's iterations and define
# finish_detail_route, which then takes the report of what is left.
set ::droute_end_iter 64
source_block_additions detail_route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $::droute_end_iter -verbose 1
if { [llength [info procs finish_detail_route]] > 0 } {
  finish_detail_route $build_dir/reports/route_drc.rpt
}

# Check that every net is routed
check_antennas
if { ![design_is_routed] } {
  utl::error FLW 702 "Detailed routing left nets unrouted."
}

save_stage 5_2_route.odb
