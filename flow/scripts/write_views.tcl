# Block views for the top

source [file join [file dirname [info script]] flow_setup.tcl]

# Read the routed block at one corner only
# With several corners loaded, every timing view would get the slow
# corner's clock-to-output. The views leave out the port drivers, which the
# timing model would count into every arc.
set role slow
if { [info exists ::env(VIEW_CORNER)] } {
  set role $::env(VIEW_CORNER)
}
set ::timing_view 1
source $script_dir/route_setup.tcl
open_timed_stage final.odb func $role $build_dir/final.spef

# Abstract, written once from the slow session
# Every layer that the block uses is obstructed over the whole block, so
# the top routes across it on M7 only.
if { $role eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $build_dir/$block.lef
  puts "Wrote $build_dir/$block.lef"
}

# Timing model of this corner
# Clocks are propagated, so the arcs hold the block's own clock latency.
write_timing_model -library_name ${block}_$role -cell_name $block $build_dir/${block}_$role.lib
puts "Wrote $build_dir/${block}_$role.lib"
