# Top global placement

# Split the top's chains by die half
# The top's core flip-flops stand in the west and east regions and in the
# north strip. The stitching shared with the partitions cuts a clock's
# flip-flops into chains along the longer side of their box, which at the
# top is its height, so both core chains ran back and forth between the
# regions. Over the partitions only M7 is free, and it runs north to south,
# so each of those hops went round through the north strip: setup -2,069 ps
# at global routing on the hop from u_egress_lane1.result_data[3] to
# u_ingress_lane1.t2_signature[0]. Here the chains of a clock are cut at
# balanced points along x instead, and each part is ordered by the shared
# serpentine. The wrapper is installed when the stitching script defines
# the serpentine, so that the partitions keep their stage inputs.
proc top_split_serpentine { units parts } {
  if { $parts < 2 } {
    return [::scan::serpentine_stock $units $parts]
  }
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set slabs {}
  set slab {}
  set count 0
  set part 1
  foreach unit [lsort -real -index 0 $units] {
    lappend slab $unit
    incr count [llength [lindex $unit 2]]
    if { $part < $parts && $count >= round(double($part) * $total / $parts) } {
      lappend slabs $slab
      set slab {}
      incr part
    }
  }
  lappend slabs $slab
  set ordered {}
  foreach slab $slabs {
    lappend ordered [lindex [::scan::serpentine_stock $slab 1] 0]
  }
  return $ordered
}
proc top_hook_serpentine { command code result operation } {
  if { [lindex $command 1] eq "::scan::serpentine" } {
    rename ::scan::serpentine ::scan::serpentine_stock
    interp alias {} ::scan::serpentine {} top_split_serpentine
    puts "Scan stitch: the top's chains of one clock are cut along x"
  }
}
trace add execution proc leave top_hook_serpentine

# Place as the partitions do
source [file join [file dirname [info script]] global_place.tcl]
trace remove execution proc leave top_hook_serpentine

# Give each constant input its own tie cell
# One TIELO drove 104 constant chain inputs of the first level partition
# (335 fF) and read 2.7 ns of transition at global routing.
foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 2 $port
}
report_design_area

# Connect the supplies of new cells
global_connect

save_stage 3_1_gplace.odb
