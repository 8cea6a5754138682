# B0 figures of the final database

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set ::clock_tree_built 1
set reports $build_dir/reports

# Read the final B0 block with its extracted parasitics
read_views {slow fast}
read_db $build_dir/final.odb
foreach role {slow fast} {
  read_spef -corner $role $build_dir/final.spef
}
read_constraints $project_root/constraints/${block}_func.sdc

# Report slack and transition against the B0 limits
set lines [report_corner_slacks "B0 final"]
set transition [expr { [sta::max_slew_check_limit] - [sta::max_slew_check_slack] }]
lappend lines [format "B0 final: %d pins over the transition limit, worst %.1f ps" \
  [sta::max_slew_violation_count] $transition]
report_check_types -max_slew -violators -digits 1 > $reports/b0_slew.rpt

# Read the changed cells of the ECO
set changes [dict create]
set stream [open $reports/b0_eco_cells.txt]
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] name kind master
  dict set changes $name $kind
}
close $stream

# Follow each endpoint that was under the hold margin at the start
# The path's own new and resized cells show how it was repaired: a new cell
# whose output reaches this endpoint alone is a delay cell on its branch.
proc endpoint_repair { path_end changes } {
  set start [get_property $path_end startpoint]
  set added {}
  set resized {}
  foreach pin [[$path_end path] pins] {
    if { $pin eq $start } {
      break
    }
    if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
      continue
    }
    set name [get_full_name [$pin instance]]
    if { ![dict exists $changes $name] } {
      continue
    }
    if { [dict get $changes $name] eq "added" } {
      set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
      lappend added "$name:$loads"
    } else {
      lappend resized $name
    }
  }
  return [list $added $resized]
}

set rows {}
set stream [open $reports/b0_eco_endpoints.tsv]
gets $stream
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] endpoint kind hold_before setup_before
  set pin [get_pins $endpoint]
  set hold_end [find_timing_paths -path_delay min -corner fast -to $pin]
  set hold_after [expr { [$hold_end slack] * 1e12 }]
  lassign [endpoint_repair $hold_end $changes] added resized
  set setup_end [find_timing_paths -path_delay max -corner slow -to $pin]
  set setup_after [expr { [$setup_end slack] * 1e12 }]
  set branch 0
  foreach entry $added {
    if { [lindex [split $entry :] end] == 1 } {
      incr branch
    }
  }
  if { [llength $added] == 0 && [llength $resized] == 0 } {
    set repair none
  } elseif { [llength $added] == 0 } {
    set repair sizing
  } elseif { $branch == [llength $added] } {
    set repair branch_delay
  } else {
    set repair shared_buffer
  }
  lappend rows [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%d\t%d" $endpoint $kind $hold_before \
    $hold_after $setup_before $setup_after \
    $repair [llength $added] [llength $resized]]
}
close $stream

# Write the report
set stream [open $reports/b0_report.txt w]
foreach line $lines {
  puts $stream $line
}
puts $stream "endpoint\tkind\thold_ff_before\thold_ff_after\tsetup_ss_before\tsetup_ss_after\trepair\tadded\tresized"
foreach row [lsort -real -index 5 [lmap row $rows { split $row "\t" }]] {
  puts $stream [join $row "\t"]
}
close $stream
puts [exec head -n 12 $reports/b0_report.txt]
