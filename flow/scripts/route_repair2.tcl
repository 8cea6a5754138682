# Second repair round on the routed block, as a stage of its own
#
# The adjacency and the top run their second round here; the level keeps
# both rounds in its repair stage (route_repair.tcl). On adjacency_route_13
# the second round as route_repair.tcl runs it resized 11 cells and moved 5
# in legalization, and its incremental route stopped twice with DRT-1231 on
# unchanged pins of neighbouring nets that it had taken off (a lane
# register's scan enable, a liveness word's data input), then stood at 614
# violations; the fallback was to route every signal net again, about 75
# minutes. This round keeps its route to the nets of the cells it changes:
#
# - Setup is repaired by threshold flavour first. The L, R and SL views of
#   an ASAP7 cell have the same outline and pin shapes (their LEF macros
#   differ only in the implant layers), so a flavour swap needs no
#   legalization. The incremental global route still takes the wires off
#   the swapped cells' nets (a probe on round 1's database of
#   adjacency_route_13: 7 swaps left 15 nets without wires), so those nets
#   are routed again. There, flavour alone took setup at SS from -16.1 ps
#   to -3.9 ps with hold unchanged.
# - Where that leaves setup under 5 ps, cells are resized (no buffers, no
#   pin swaps), and drivers of pins over the transition limit are upsized.
#   Only the cells with another footprint are legalized, with every other
#   cell locked.
# - Only the changed cells' own signal nets lose their wires, and the
#   detailed router takes one incremental try at them, capped at 16
#   iterations. On adjacency_route_13 that try stopped at once with
#   DRT-1231 on two unchanged pins, u_lane0.table_rdata[107] SE and
#   u_liveness.g_word[5].word[20] D (the same two as in the earlier second
#   round, which had taken off its neighbours' nets too), and the retries
#   of route_with_access_retries (the wires of every net within 2 um of
#   the pin taken off) stood at 1,133 violations after three tries and 25
#   minutes. So a try that stops goes straight to the whole route; one
#   that ends with violations has them cleared first, and goes on to the
#   whole route only if some remain.
# - Supply violations that the previous route left are not kept out
#   here: held over a whole route, keep-outs of the pad gaps around them
#   stalled it at 239 violations (adjacency_route_13, runs/nhr_adjacency_route.rst).
#   The clearing after a route takes them up (clear_route_and_gaps in
#   flow/nhr_adjacency/detail_route.tcl).
#
# Where that route stops or leaves violations, every signal net is routed
# again from its guides if the block's additions provide it
# (route_all_signal_nets, flow/nhr_adjacency/route_repair.tcl); otherwise the
# stage fails.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
source_block_additions route_repair

open_timed_stage 5_3_route_repair.odb func {slow fast} $build_dir/5_3_route_repair.spef
report_corner_slacks "Routed, repair round 2"
set slew_misses [sta::max_slew_violation_count]
puts "Routed: $slew_misses pins over the transition limit"

# Return a master's name without its threshold flavour
proc footprint_name { name } {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}

# Return the changed cells that need new wires: new cells, and cells whose
# master differs from the record in more than its flavour
proc refit_cells { record } {
  set refit {}
  foreach inst [changed_cells $record] {
    set name [$inst getName]
    if { ![dict exists $record $name]
         || [footprint_name [lindex [dict get $record $name] 0]] ne [footprint_name [[$inst getMaster] getName]] } {
      lappend refit $inst
    }
  }
  return $refit
}

set record [record_cells]
global_route -start_incremental

# Setup by flavour, then by size where that is not enough
if { [sta::worst_slack -max] < 10 } {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_last_gasp
  report_corner_slacks "Route repair round 2, flavour swaps"
}
if { $slew_misses > 0 } {
  puts "Route repair round 2: [upsize_slew_drivers] drivers upsized for transition"
}
if { [sta::worst_slack -max] < 5 } {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
if { [sta::worst_slack -min] < 0 } {
  repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10
}
report_corner_slacks "Route repair round 2, repaired"
puts "Route repair round 2: [sta::max_slew_violation_count] pins over the transition limit"

set changed [changed_cells $record]
set refit [refit_cells $record]
puts "Route repair round 2: [llength $changed] new or resized cells, [llength $refit] of them with another footprint"

set nets {}
if { [llength $refit] > 0 } {
  legalize_changes $refit
  report_moved_cells $record "Route repair round 2"
}
foreach inst $changed {
  lappend nets {*}[instance_nets $inst]
}

set report $build_dir/reports/route_repair_drc_2.rpt
file delete -force $report
if { [llength $nets] > 0 } {
  puts "Route repair round 2: wires taken off [destroy_wires $nets] nets"
  global_route -end_incremental -allow_congestion
  set left -1
  if { [catch { detailed_route -output_drc $report -droute_end_iter 16 -verbose 1 } message] } {
    puts "Route repair round 2: the incremental route stopped ($message)"
  } else {
    set left [route_violations $report]
    puts "Route repair round 2: $left router violations after the incremental route"
  }
  if { $left > 0 } {
    if { [info procs clear_route_and_gaps] eq "" } {
      utl::error FLW 825 "Route repair round 2: the block's additions give no clearing (clear_route_and_gaps)."
    }
    set left [clear_route_and_gaps $report "Route repair round 2"]
  }
  if { $left != 0 } {
    if { [info procs route_all_signal_nets] eq "" } {
      utl::error FLW 822 "Route repair round 2: the incremental route did not end clean."
    }
    puts "Route repair round 2: routing every signal net again"
    route_all_signal_nets $report "Route repair round 2"
  }
} else {
  global_route -end_incremental -allow_congestion
  puts "Route repair round 2: no wire to change"
}

if { ![design_is_routed] } {
  utl::error FLW 823 "Nets are unrouted after the second repair round."
}

global_connect
save_stage 5_3_route_repair2.odb
