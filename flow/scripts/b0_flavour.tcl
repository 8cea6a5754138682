# B0 flavour rounds of the blocks that route every signal net after sizing
#
# Blocks in B0_FLAVOUR (flow/b0.mk) begin their ECO with a round by
# flavour alone on the A0 database (B0_FLAVOUR_STEP=start), so that the
# first round sizes fewer cells, and end it with one on the first round's
# extraction (B0_FLAVOUR_STEP=end) instead of two more sizing rounds.
# Their sizing rounds route every signal net again, since no incremental
# route of the adjacency has converged (runs/nhr_adjacency_route.rst), and
# a whole route takes over an hour. A flavour swap keeps every cell's
# outline, pins and wires, so nothing is routed here, and what is left is
# reported, not repaired.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
if { ![info exists ::env(B0_FLAVOUR_STEP)] || [lsearch -exact {start end} $::env(B0_FLAVOUR_STEP)] < 0 } {
  utl::error FLW 843 "b0_flavour.tcl needs B0_FLAVOUR_STEP=start or B0_FLAVOUR_STEP=end."
}
set step $::env(B0_FLAVOUR_STEP)

# Add the block's own routing of repairs, found beside this script as in
# b0_eco.tcl, for the flavour procedures of the second repair round
set additions [file join [file dirname $script_dir] $block route_repair.tcl]
if { ![file exists $additions] } {
  utl::error FLW 840 "B0 flavour round: $additions does not exist."
}
source $additions
if { [info procs source_procedures] eq "" } {
  utl::error FLW 841 "B0 flavour round: the block's additions give no source_procedures."
}
source_procedures $script_dir/route_repair2.tcl
set ::clock_tree_built 1
set reports $build_dir/reports

# Read the A0 database with sign-off's parasitics, or the ECO's routed
# result with its own extraction
read_views {slow fast}
if { $step eq "start" } {
  read_db $::env(ECO_START)
} else {
  read_db $build_dir/5_3_route_repair.odb
}
set_parasitics_model
set_dont_use $dont_use_cells
foreach {role corner} {slow SS fast FF} {
  if { $step eq "start" } {
    read_spef -corner $role $::env(ECO_PARASITICS)/$corner.spef
  } else {
    read_spef -corner $role $build_dir/5_3_route_repair.spef
  }
}
read_constraints $project_root/constraints/${block}_func.sdc
report_corner_slacks "B0 flavour round ($step)"
set record [record_cells]

# Slower flavour of a data cell's master, or an empty string
proc slower_flavour { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem tag] } {
    return [expr { $tag eq "SL" ? "${stem}L" : "${stem}R" }]
  }
  return ""
}

# Repair hold by flavour on the short paths
# A cell of a hold path under zero goes to a slower flavour where its
# endpoint's hold slack rises, the worst hold slack does not fall, and
# setup WNS at SS stays at or above the lesser of its value and 5 ps.
proc swap_hold_flavours { max_swaps } {
  lassign [flavour_state] wns tns hold_slow hold_fast
  set swaps 0
  set tried [dict create]
  while { $swaps < $max_swaps && min($hold_slow, $hold_fast) < 0.0 } {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
      if { [get_property $path_end slack] >= 0.0 } {
        break
      }
      set insts {}
      foreach pin [[$path_end path] pins] {
        if { [string first / [get_full_name $pin]] < 0 } {
          continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { [lsearch -exact $insts $inst] < 0 } {
          lappend insts $inst
        }
      }
      lappend paths [list [get_property $path_end endpoint] $insts]
    }
    set stood 0
    foreach path $paths {
      lassign $path endpoint_pin insts
      foreach inst $insts {
        set from [[$inst getMaster] getName]
        if { [[$inst getMaster] isBlock] || [string match ICG* $from] } {
          continue
        }
        set to [slower_flavour $from]
        set name [$inst getName]
        if { $to eq "" || [dict exists $tried $name,$to] } {
          continue
        }
        dict set tried $name,$to 1
        set own [get_property $endpoint_pin slack_min]
        $inst swapMaster [[ord::get_db] findMaster $to]
        lassign [flavour_state] new_wns new_tns new_hold_slow new_hold_fast
        set new_own [get_property $endpoint_pin slack_min]
        if { !($new_own > $own + 0.05 && min($new_hold_slow, $new_hold_fast) >= min($hold_slow, $hold_fast)
               && $new_wns >= min($wns, 5.0)) } {
          $inst swapMaster [[ord::get_db] findMaster $from]
          continue
        }
        incr swaps
        set stood 1
        puts [format "B0 flavour round: %s %s to %s (hold endpoint %s): hold WNS %.1f ps SS, %.1f ps FF; setup WNS %.1f ps" \
          $name $from $to [get_full_name $endpoint_pin] $new_hold_slow $new_hold_fast $new_wns]
        lassign [list $new_wns $new_tns $new_hold_slow $new_hold_fast] wns tns hold_slow hold_fast
        break
      }
      if { $stood } {
        break
      }
    }
    if { !$stood } {
      break
    }
  }
  puts [format "B0 flavour round: %d flavour swaps for hold; hold WNS %.1f ps SS, %.1f ps FF; setup WNS %.1f ps" \
    $swaps $hold_slow $hold_fast $wns]
  return $swaps
}

# Repair transition on the A0 database, keeping 5 ps of hold
# On adjacency_route_14's final database (probe) 387 swaps took the pins
# over 120 ps from 1,337 to 303, and the first round then sized 202
# drivers instead of 495.
if { $step eq "start" } {
  puts "B0 flavour round: [swap_slew_flavours 5.0] flavour swaps for transition"
}

# Repair hold, then setup, then transition after the first round
if { $step eq "end" } {
  swap_hold_flavours 64
  swap_setup_flavours 10.0 0.0 64
  if { [sta::max_slew_violation_count] > 0 } {
    puts "B0 flavour round: [swap_slew_flavours 0.0] flavour swaps for transition"
  }
}
report_corner_slacks "B0 flavour round ($step), done"
puts [format "B0 flavour round: %d pins over the transition limit, worst %.1f ps" \
  [sta::max_slew_violation_count] [expr { [sta::max_slew_check_limit] - [sta::max_slew_check_slack] }]]
if { ![design_is_routed] } {
  utl::error FLW 842 "Nets are unrouted after the B0 flavour round."
}

# Record the swapped cells
# The first round writes the ECO's list of changed cells afresh, so the
# start's swaps are kept apart and joined to it at the end, each cell once.
if { $step eq "start" } {
  set stream [open $reports/b0_flavour_start.txt w]
  foreach inst [changed_cells $record] {
    puts $stream "[$inst getName]\tresized\t[[$inst getMaster] getName]"
  }
  close $stream
} else {
  set recorded [dict create]
  set stream [open $reports/b0_eco_cells.txt]
  while { [gets $stream line] >= 0 } {
    dict set recorded [lindex [split $line "\t"] 0] 1
  }
  close $stream
  set lines {}
  foreach inst [changed_cells $record] {
    lappend lines "[$inst getName]\tresized\t[[$inst getMaster] getName]"
  }
  set stream [open $reports/b0_flavour_start.txt]
  lappend lines {*}[split [string trim [read $stream]] \n]
  close $stream
  set stream [open $reports/b0_eco_cells.txt a]
  foreach line $lines {
    set name [lindex [split $line "\t"] 0]
    if { $name ne "" && ![dict exists $recorded $name] } {
      puts $stream $line
      dict set recorded $name 1
    }
  }
  close $stream
}

save_stage 5_3_route_repair.odb
