# Flavour-only repair after the second round's routes, on their own extraction
#
# The second repair round (route_repair2.tcl) routes again where it sizes,
# and a route moves setup by several ps either way: on adjacency_route_14
# the first round's repair ended at +10.0 ps by its own estimate, and the
# routes that followed left -6.0 ps at SS on their extraction. With no
# repair after the last route, that is what the block is signed off with.
# So the stage ends here: the second round's result is extracted in a
# session of its own (FLAVOUR_STEP=extract; extraction drops the router's
# patches from the wires in memory, route_extract.tcl says so), and read
# back in another (FLAVOUR_STEP=swap), where the block's additions balance
# the routed tree and slow the worst capture clocks by flavour, and the
# data paths are swapped to faster flavours (swap_setup_flavours,
# swap_slew_flavours in route_repair2.tcl). A flavour swap keeps every
# cell's outline, pins and wires, so nothing is routed here, and what is
# left after it is reported, not repaired.

source [file join [file dirname [info script]] flow_setup.tcl]

if { ![info exists ::env(FLAVOUR_STEP)] || [lsearch -exact {extract swap} $::env(FLAVOUR_STEP)] < 0 } {
  utl::error FLW 830 "route_flavour.tcl needs FLAVOUR_STEP=extract or FLAVOUR_STEP=swap."
}

if { $::env(FLAVOUR_STEP) eq "extract" } {
  read_views slow
  read_db $build_dir/5_3_route_repair2.odb
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/5_3_route_repair2.spef
  puts "Wrote $build_dir/5_3_route_repair2.spef"
} else {
  source $script_dir/route_setup.tcl
  source $script_dir/eco_route.tcl
  source_block_additions route_repair
  if { [info procs source_procedures] eq "" } {
    utl::error FLW 831 "Flavour repair: the block's additions give no source_procedures."
  }
  source_procedures $script_dir/route_repair2.tcl
  open_timed_stage 5_3_route_repair2.odb func {slow fast} $build_dir/5_3_route_repair2.spef
  report_corner_slacks "Routed, flavour repair"
  set slew_misses [sta::max_slew_violation_count]
  puts "Flavour repair: $slew_misses pins over the transition limit"
  swap_setup_flavours 10.0 10.0 64
  if { $slew_misses > 0 } {
    puts "Flavour repair: [swap_slew_flavours 10.0] flavour swaps for transition"
    puts "Flavour repair: [sta::max_slew_violation_count] pins over the transition limit after them"
  }
  report_corner_slacks "Flavour repair, done"
  if { ![design_is_routed] } {
    utl::error FLW 832 "Nets are unrouted after the flavour repair."
  }
  save_stage 5_3_route_repair2.odb
}
