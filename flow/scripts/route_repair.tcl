# Setup and hold repair on the routed block

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb func {slow fast}

# Time on the parasitics extracted from the routes at each corner
foreach role {slow fast} {
  read_spef -corner $role $build_dir/5_2_route.spef
}
report_corner_slacks "Routed"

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

# Blocks whose repair can be routed
# The adjacency's repair (618 hold buffers, setup and slew fixes) could not
# be routed: the incremental route stopped on a pin without an access point
# (DRT-1231, u_liveness.g_word[39].word[27]/SE, with and without the
# untouched cells locked), routing again from the incremental guides
# stalled at 7,548 violations, and from fresh global routes at 10,114 after
# three iterations. Its routed database goes on unrepaired, and its misses
# stay open. The top's repair (111 slew buffers, 25 hold buffers) stopped
# the same way (DRT-1231), and a full route of the top takes 28 minutes, so
# the top goes on unrepaired too.
array set repair_routed {nhr_level 1 nhr_adjacency 0 wewak_nhr 0}
if { !$repair_routed($block) } {
  puts "Routed: repair skipped for $block"
} elseif { [sta::worst_slack -min] < 5 || [sta::worst_slack -max] < 10 || $slew_misses > 0 } {
  # Record each cell's master before the repair
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set ::repair_before([$inst getName]) [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_design -slew_margin 17 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10
  # Only new and resized cells move
  # Legalizing the adjacency's 618 hold buffers moved routed cells, and one
  # of them then had a pin without an access point (DRT-1231).
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [info exists ::repair_before($name)] \
      && $::repair_before($name) eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # Route the changes
  # Should an untouched pin still lose its access, every signal wire is
  # taken off and the block is routed again from fresh global routes. On
  # the adjacency, routing again from the incremental guides stalled at
  # 7,548 violations.
  if { [catch { detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
    puts "Incremental detailed routing stopped: $message; routing the block again"
    foreach net [[ord::get_db_block] getNets] {
      if { [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    # Layer adjustments as in global routing
    array set layer_adjustment {nhr_level 0.25 nhr_adjacency 0.15 wewak_nhr 0.25}
    set_global_routing_layer_adjustment M2-M7 $layer_adjustment($block)
    global_route -congestion_iterations 50 -verbose
    detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1
  }
}

# Check that every net is routed
if { ![design_is_routed] } {
  utl::error FLW 703 "Nets are unrouted after hold repair."
}

# Connect the supplies of new cells
global_connect

save_stage 5_3_route_repair.odb
