# Setup and hold repair on the routed block

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
source_block_additions route_repair

# Time on the parasitics extracted from the routes at each corner
# A second round reads the first round's result. Rerouting beside the
# first round's changes left the level 2.5 ps short of setup on an output
# and two output ports 0.2 and 3.6 ps over the transition limit, all of
# which the flow's own extraction showed as sign-off did.
set round 1
set routed 5_2_route
if { [info exists ::env(REPAIR_ROUND)] && $::env(REPAIR_ROUND) == 2 } {
  set round 2
  set routed 5_3_route_repair
}
open_timed_stage $routed.odb func {slow fast} $build_dir/$routed.spef
report_corner_slacks "Routed, repair round $round"

# Repair what the routes made worse
# Routing moved the fast corner's hold by up to 30 ps from the global
# routes' estimate. New buffers are routed incrementally, and the final
# stage times the result on fresh parasitics.
# Transitions over 150 ps (the A0 target, below the 180 ps limit) are
# repaired in the same incremental round. Setup is repaired with 10 ps of
# margin, since sign-off's extraction read the level's worst output path
# 4 ps worse than the flow's.
set slew_misses [sta::max_slew_violation_count]
puts "Routed: $slew_misses pins over the transition limit"

# The first round repairs where slack is under its 10 ps margin, the
# second only where a limit is missed.
set trigger [expr { $round == 1 ? 10 : 0 }]
if { [sta::worst_slack -min] < $trigger || [sta::worst_slack -max] < $trigger || $slew_misses > 0 } {
  set record [record_cells]
  global_route -start_incremental
  if { $round == 1 } {
    repair_design -slew_margin 17 -cap_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100
  } else {
    # The second round sizes only, so that every net keeps its extracted
    # parasitics (upsize_slew_drivers in eco_route.tcl says why)
    puts "Route repair round 2: [upsize_slew_drivers] drivers upsized for transition"
    if { [sta::worst_slack -max] < 0 } {
      repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering \
        -skip_gate_cloning -skip_buffer_removal
    }
  }
  if { $round == 1 || [sta::worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10
  }

  # Legalize only the new and resized cells, a site clear of their
  # neighbours, and route them with the ECO's procedures
  set changed [changed_cells $record]
  puts "Route repair round $round: [llength $changed] new or resized cells"
  legalize_changes $changed
  report_moved_cells $record "Route repair round $round"
  route_changes $changed $build_dir/reports/route_repair_drc_$round.rpt "Route repair round $round"
} else {
  puts "Route repair round $round: nothing to repair"
}

# Check that every net is routed
if { ![design_is_routed] } {
  utl::error FLW 703 "Nets are unrouted after hold repair."
}

# Connect the supplies of new cells
global_connect

save_stage 5_3_route_repair.odb
