# Global routing

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
open_stage_parasitics 4_2_repair.odb {slow fast} none

# Take the non-default rules off the clock nets
# The tree builder gives clock nets double spacing, and global routing in
# the narrow adjacency overflowed with them and kept dropping them one net
# at a time without converging.
set clock_rules 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr clock_rules
  }
}
puts "Global routing: non-default rules taken off $clock_rules nets"

# Route on the layers that the floorplan recorded
# The level routed without overflow and without router violations with the
# platform's quarter of each layer held back. The adjacency overflowed by
# 3,154 with a quarter held back when its liveness logic was placed at a
# density of 0.6, and with none held back its detailed routing did not
# converge. It is now placed at a lower density and held back 15% until
# its scan enable and port buffers were kept through its clock stage
# (adjacency_route_6): the router then ended with 6 overflows and asked for
# 11%, so it holds back 12%.
array set layer_adjustment {nhr_level 0.25 nhr_adjacency 0.12 wewak_nhr 0.25}
set_global_routing_layer_adjustment M2-M7 $layer_adjustment($block)
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt

# Time on the global routes
# The constraints are read once the routes' parasitics are in, so that the
# port budgets count from the mean register arrival on the routes.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_stage_constraints func
report_corner_slacks "After global routing"
source_block_additions global_route
report_check_types -max_slew -max_capacitance -violators

# Repair on the routed parasitics, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin 17 -cap_margin 10
if { [sta::worst_slack -max] < 0 } {
  repair_timing -setup -setup_margin 0 -repair_tns 100
}
if { [sta::worst_slack -min] < 0 } {
  repair_timing -hold -hold_margin 10 -repair_tns 100
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack_summary "After repair at global routing"
report_corner_slacks "After repair at global routing"

# Check antennas
# The technology has no antenna rules, so this is a record only.
check_antennas
check_placement -verbose

# Connect the supplies of new cells
global_connect

save_stage 5_1_grt.odb
