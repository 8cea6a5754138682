# Adjacency: route the repair's changes with every signal net routed again
#
# On adjacency_route_6 the incremental route of the first repair round
# (637 new or resized cells, the wires of 1,640 nets beside them taken
# off) stood at 28,934 violations at 80% of its first pass, against 15,072
# for the whole first pass of the stage's own detailed route, and stopped
# with DRT-1231 on an unchanged scan-enable pin with no change within
# 2 um. Its retry with the wires of every net within 2 um of that pin taken
# off stood at 50,265 violations at 60% of its first pass and was stopped
# (runs/nhr_adjacency_route.rst). The detailed route of the whole block on
# its global routes converged. So here the changed nets get their guides
# from the incremental global route, every other signal net keeps the
# guides of the global routing stage, every signal wire comes off, and the
# block is routed again from those guides. Clock nets keep their wires,
# so that the tree's routed latencies stand.
#
# A round with few changes first routes incrementally, with the wires of
# the changed cells' nets and of their row neighbours taken off, and falls
# back to the whole route where that stops. On adjacency_route_6 the
# incremental global route of the second round (63 resized cells) ended
# with overflow (GRT-0116), and the detailed router then refused its guides
# (DRT-0352), so the global route is allowed to end congested and the
# detailed router clears what is left.

proc route_all_signal_nets { report label } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  puts "$label: wires taken off [destroy_wires $nets] signal nets; clock nets keep theirs"
  detailed_route -output_drc $report -drc_report_iter_step 10 -droute_end_iter 64 -verbose 1
}

proc route_changes { changed report label } {
  if { [llength $changed] <= 100 } {
    index_cells
    set nets {}
    foreach inst $changed {
      foreach neighbour [cells_beside $inst 0.11 -0.01] {
        lappend nets {*}[instance_nets $neighbour]
      }
    }
    puts "$label: wires taken off [destroy_wires $nets] nets beside the changes"
    global_route -end_incremental -allow_congestion
    if { ![catch { detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 } message] } {
      return 1
    }
    puts "$label: the incremental route stopped ($message); routing every signal net again"
  } else {
    global_route -end_incremental -allow_congestion
  }
  route_all_signal_nets $report $label
  return 2
}
