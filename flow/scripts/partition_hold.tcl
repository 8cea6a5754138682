# Hold at the partitions' inputs against their own clock derate
#
# A partition's timing view (write_views.tcl, write_timing_model) fixes
# each input's hold arc from the partition's clock pin without sign-off's
# 5% late derate on the partition's own clock path. Flat timing of
# top_route_3 read the service level's chain input chain1_in[59] at
# -0.3 ps at FF, where the top, timing it through the level's view, read
# +9.9 ps: the level's clock path from its pin to that register is
# 186.6 ps at FF, and 5% of it is 9.3 ps (runs/flat_timing.rst). The top's
# hold buffers already take 9.99% of its cell area against a target under
# 10%, so this step adds no cell: on the filled top, each path into a
# partition input keeps as hold slack at FF at least 5% of that
# partition's latest clock tree path (its fast view's max_clock_tree_path),
# and where it does not, the top's own cells on the path take a slower
# threshold flavour. A swap keeps the cell's outline, pins and wires, so
# nothing is routed again. It stands only where the endpoint's slack rises,
# no hold slack at either corner falls below the lesser of its value and
# the SDC's margin, and setup WNS at SS stays at or above the lesser of its
# value and 10 ps. What is left is reported; flat timing judges it.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl

source $script_dir/fill_setup.tcl
open_filled_block "Partition input hold"

# Margin of each partition master: 5% of its view's latest clock tree path
# at the fast corner, in ps
proc view_clock_derate { master } {
  set path [file join [file dirname $::build_dir] $master ${master}_fast.lib]
  if { ![file exists $path] } {
    utl::error FLW 860 "Partition input hold: $path does not exist."
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if { ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);} \
         $text -> rise fall] } {
    utl::error FLW 861 "Partition input hold: no max_clock_tree_path in $path."
  }
  return [expr { 0.05 * max($rise, $fall) }]
}

set margins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match fakeram* [$master getName]] } {
    set master_name [$master getName]
    if { ![dict exists $margins $master_name] } {
      dict set margins $master_name [view_clock_derate $master_name]
      puts [format "Partition input hold: %s needs %.1f ps at FF" $master_name [dict get $margins $master_name]]
    }
  }
}
if { [dict size $margins] == 0 } {
  utl::error FLW 862 "Partition input hold: the block has no partition."
}

# The top's own cells on a path's data path, launching register first
proc path_cells { path_end } {
  set cells {}
  foreach path_pin [[$path_end path] pins] {
    if { [string first / [get_full_name $path_pin]] < 0 } {
      continue
    }
    set inst [sta::sta_to_db_inst [$path_pin instance]]
    set master_name [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] || [string match ICG* $master_name] || [lsearch -exact $cells $inst] >= 0 } {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Hold endpoints at partition inputs short of their margin at FF
# Returns {pin need cells} for each, need being the ps still missing and
# cells the top's own cells on its data path from the launching register
# on, read before any swap, since a swap leaves the path objects stale.
# find_timing_paths by group leaves out the checks at a view's pins, so
# each partition input is asked for its own path. The margin has 1 ps more
# for the flow's extraction, which read top_route_3's chain1_in[59] 0.7 ps
# better than sign-off's (+10.6 ps against +9.9 ps at FF).
proc partition_hold_shortfalls { margins } {
  set shortfalls {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![dict exists $margins $master_name] } {
      continue
    }
    set margin [expr { [dict get $margins $master_name] + 1.0 }]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL" } {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if { [llength $pin] == 0 } {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]/[[$iterm getMTerm] getName]]]
      }
      if { [llength $pin] == 0 } {
        utl::error FLW 865 "Partition input hold: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]."
      }
      foreach path_end [find_timing_paths -path_delay min -corner fast -to $pin -slack_max $margin] {
        set need [expr { $margin - [get_property $path_end slack] }]
        if { $need > 0 } {
          lappend shortfalls [list $pin $need [path_cells $path_end]]
        }
      }
    }
  }
  return [lsort -real -decreasing -index 1 $shortfalls]
}

proc slower_flavour { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(SL|L)$} $master_name -> stem tag] } {
    return [expr { $tag eq "SL" ? "${stem}L" : "${stem}R" }]
  }
  return ""
}

set hold_floor 5.0
set swaps {}
set tried [dict create]
for { set pass 0 } { $pass < 64 } { incr pass } {
  set shortfalls [partition_hold_shortfalls $margins]
  if { [llength $shortfalls] == 0 } {
    break
  }
  set stood 0
  foreach shortfall $shortfalls {
    lassign $shortfall pin need cells
    foreach inst $cells {
      set from [[$inst getMaster] getName]
      set to [slower_flavour $from]
      if { $to eq "" || [dict exists $tried [$inst getName],$to] } {
        continue
      }
      dict set tried [$inst getName],$to 1
      set own [get_property $pin slack_min]
      set wns [sta::worst_slack -max -corner slow]
      set hold_slow [sta::worst_slack -min -corner slow]
      set hold_fast [sta::worst_slack -min -corner fast]
      $inst swapMaster [[ord::get_db] findMaster $to]
      if { !([get_property $pin slack_min] > $own + 0.05
             && [sta::worst_slack -min -corner slow] >= min($hold_slow, $hold_floor)
             && [sta::worst_slack -min -corner fast] >= min($hold_fast, $hold_floor)
             && [sta::worst_slack -max -corner slow] >= min($wns, 10.0)) } {
        $inst swapMaster [[ord::get_db] findMaster $from]
        continue
      }
      lappend swaps [list [$inst getName] $from $to [get_full_name $pin]]
      puts [format "Partition input hold: %s %s to %s for %s, slack %.1f to %.1f ps at FF" \
        [$inst getName] $from $to [get_full_name $pin] $own [get_property $pin slack_min]]
      set stood 1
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

# Report what is left and what was swapped
set stream [open $build_dir/reports/partition_hold.txt w]
puts $stream "# Flavour swaps for hold at partition inputs (flow/scripts/partition_hold.tcl)"
foreach swap $swaps {
  puts $stream [join $swap \t]
}
set left [partition_hold_shortfalls $margins]
foreach shortfall $left {
  lassign $shortfall pin need
  puts $stream [format "short\t%s\t%.1f" [get_full_name $pin] $need]
  utl::warn FLW 863 [format "Partition input hold: %s stays %.1f ps short of its margin at FF." [get_full_name $pin] $need]
}
close $stream
puts "Partition input hold: [llength $swaps] flavour swaps, [llength $left] inputs short of their margin"
report_corner_slacks "Partition input hold, after"
if { ![design_is_routed] } {
  utl::error FLW 864 "Nets are unrouted after the partition input hold swaps."
}
save_stage 5_4_fill.odb
