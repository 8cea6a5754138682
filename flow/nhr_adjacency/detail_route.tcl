# Adjacency: cap the detailed router's iterations and clear what is left
#
# adjacency_route_8's detailed route (12 threads) fell to 2 violations in
# 42 iterations (57 minutes); its stubborn-tile passes from the 43rd on took
# 40 and 18 minutes each, and it still stood at 1 violation in its 50th
# iteration three hours in (runs/nhr_adjacency_route.rst). Both were M3
# spacing between a signal wire and the M3 pad of a grid via stack in the
# liveness column, where the adjacency's second M5 set doubles those
# stacks. Stubborn-tile passes before the 40th took under two minutes
# each there. So the router stops after 40 iterations, and the nets of
# each violation left and of the cells around it are routed again from
# their guides (clear_route_violations in eco_route.tcl). Violations that
# survive that are reported and left to the repair stage, whose routes
# are judged.

source $script_dir/eco_route.tcl
set ::droute_end_iter 40

proc finish_detail_route { report } {
  return [clear_route_and_gaps $report "Detailed route"]
}

# Clear what a route left: the violating nets routed again
# (clear_route_violations in eco_route.tcl), then the nets still against a
# supply pad with the pad gap kept out. The cell index that the DRT-1231
# retry reads is built first. Returns the violations left. The detailed
# routing stage, the whole routes of the repair stages and the second
# repair round's incremental route all end here.
proc clear_route_and_gaps { report label } {
  index_cells
  set left [clear_route_violations $report $label]
  if { $left > 0 } {
    set left [clear_supply_gaps $report $label]
  }
  return $left
}

# Route again, with the pad gap kept out, each signal net that still
# violates against a supply pad
# The violations that survive the clearing lie on the M3 track between the
# VSS and VDD via-stack pads of a strap pair (0.102 um apart on every
# rail): legal between rails, not beside a pad. clear_supply_violations in
# eco_route.tcl keeps out only the violation widened by 0.1 um, and the
# rerouted wire took the same track at the next rail (adjacency_route_13's
# routed and repaired databases). Here the keep-out is the violation's
# width across the layer, which lies inside the gap, and 2 um along it each
# way, and only the violating nets are routed again, so that the keep-out
# crowds nothing else. The same keep-outs held out over a whole route of
# every signal net stalled it at 239 violations around them (adjacency_route_13,
# second round, runs/nhr_adjacency_route.rst). Returns the violations left.
proc clear_supply_gaps { report label } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set along [ord::microns_to_dbu 2.0]
  set seen [dict create]
  set obstructions {}
  set nets {}
  foreach violation [route_violation_list $report] {
    lassign $violation names box layer_name
    if { [lsearch -exact $names VDD] < 0 && [lsearch -exact $names VSS] < 0 } {
      continue
    }
    lassign $box x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" } {
      utl::error FLW 824 "$label: no layer $layer_name in the technology."
    }
    if { [$layer getDirection] eq "VERTICAL" } {
      set keep_out [list $x0 [expr { $y0 - $along }] $x1 [expr { $y1 + $along }]]
    } else {
      set keep_out [list [expr { $x0 - $along }] $y0 [expr { $x1 + $along }] $y1]
    }
    # The router's report can list one violation several times
    if { [dict exists $seen "$layer_name $keep_out"] } {
      continue
    }
    dict set seen "$layer_name $keep_out" 1
    lappend obstructions [odb::dbObstruction_create $block $layer {*}$keep_out]
    lappend nets {*}[signal_nets_named $names]
  }
  if { [llength $obstructions] == 0 } {
    return [llength [route_violation_list $report]]
  }
  puts "$label: [llength $obstructions] supply pad gaps kept out; wires taken off [destroy_wires $nets] nets"
  index_cells
  route_with_access_retries {} $report "$label, pad gaps" 16
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set left [llength [route_violation_list $report]]
  puts "$label: $left router violations left after the pad gaps"
  return $left
}
