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
  clear_route_violations $report "Detailed route"
}
