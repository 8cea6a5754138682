# Top: route the repair's changes as the adjacency does
#
# On the top's first build on the partitions' new outlines (a trial on the
# views of an unrepaired adjacency), the incremental route of the first
# repair round (124 new or resized cells, the wires of 280 nets beside them
# taken off) began at 3,328 violations and stopped in its second iteration
# with DRT-1231 on _16309_/A and u_apb_regs.command_wdata[22]/SE, unchanged
# pins with no change within 2 um, as on the previous outlines. The
# adjacency's addition routes a round of more than 100 changes by routing
# every signal net again from its guides, and a smaller one incrementally,
# kept only if it leaves no violation.
source [file join [file dirname [info script]] .. nhr_adjacency route_repair.tcl]
