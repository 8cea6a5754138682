# Setup and hold repair on the routed block

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set ::clock_tree_built 1
open_stage 5_2_route.odb func {slow fast}

# Time on the parasitics extracted from the routes at each corner
foreach role {slow fast} {
  read_spef -corner $role $build_dir/5_2_route.spef
}
report_corner_slacks "Routed"

# Repair what the routes made worse
# Routing moved the fast corner's hold by up to 30 ps from the global
# routes' estimate. New buffers are routed incrementally, and the final
# stage times the result on fresh parasitics.
# Transitions over 150 ps (the A0 target, below the 180 ps limit) are
# repaired in the same incremental round. Setup is repaired with 10 ps of
# margin, since sign-off's extraction read the level's worst output path
# 4 ps worse than the flow's.
set slew_misses [sta::max_slew_violation_count]
puts "Routed: $slew_misses pins over the transition limit"

# Return the signal nets of an instance
# Clock nets keep their wires, so that the tree's timing stands.
proc instance_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend nets $net
    }
  }
  return $nets
}

# Index the placed cells by 5 um bins
proc index_cells {} {
  set bin [ord::microns_to_dbu 5.0]
  set ::cell_bins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set x [expr { [$box xMin] / $bin }] } { $x <= [$box xMax] / $bin } { incr x } {
      for { set y [expr { [$box yMin] / $bin }] } { $y <= [$box yMax] / $bin } { incr y } {
        dict lappend ::cell_bins "$x,$y" $inst
      }
    }
  }
}

# Return the placed cells within margins of a cell, itself included
proc cells_beside { inst x_margin_um y_margin_um } {
  set bin [ord::microns_to_dbu 5.0]
  set box [$inst getBBox]
  set x_margin [ord::microns_to_dbu $x_margin_um]
  set y_margin [ord::microns_to_dbu $y_margin_um]
  set x0 [expr { [$box xMin] - $x_margin }]
  set x1 [expr { [$box xMax] + $x_margin }]
  set y0 [expr { [$box yMin] - $y_margin }]
  set y1 [expr { [$box yMax] + $y_margin }]
  set cells {}
  for { set x [expr { $x0 / $bin }] } { $x <= $x1 / $bin } { incr x } {
    for { set y [expr { $y0 / $bin }] } { $y <= $y1 / $bin } { incr y } {
      if { ![dict exists $::cell_bins "$x,$y"] } {
        continue
      }
      foreach neighbour [dict get $::cell_bins "$x,$y"] {
        set other [$neighbour getBBox]
        if { [$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0 } {
          lappend cells $neighbour
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Take the wires off a list of nets, and return how many had one
proc destroy_wires { nets } {
  set count 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

if { [sta::worst_slack -min] < 10 || [sta::worst_slack -max] < 10 || $slew_misses > 0 } {
  # Record each cell's master and place before the repair
  foreach inst [[ord::get_db_block] getInsts] {
    set ::repair_before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 17 -cap_margin 10
  repair_timing -setup -setup_margin 10 -repair_tns 100
  repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10

  # Find the new and resized cells
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![info exists ::repair_before($name)] \
      || [lindex $::repair_before($name) 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  puts "Route repair: [llength $changed] new or resized cells"

  # Legalize only the new and resized cells, a site clear of their neighbours
  # A new cell that abutted a routed flop left its SE or D pin without an
  # access point in the incremental route (DRT-1231). Unchanged cells stay
  # where they were routed.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set padded [lmap inst $changed { $inst getName }]
  if { [llength $padded] > 0 } {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [info exists ::repair_before($name)] \
      && [lrange $::repair_before($name) 1 2] ne [$inst getLocation] } {
      lappend moved "$name ([$inst getPlacementStatus], [lindex $::repair_before($name) 0] to [[$inst getMaster] getName])"
    }
  }
  puts "Route repair: [llength $moved] routed cells moved in legalization: [lrange $moved 0 9]"

  # Reroute the nets of the changed cells and of the cells beside them in
  # their row, so that the router finds fresh access to every pin next to
  # a change
  index_cells
  set nets {}
  foreach inst $changed {
    foreach neighbour [cells_beside $inst 0.11 -0.01] {
      lappend nets {*}[instance_nets $neighbour]
    }
  }
  puts "Route repair: wires taken off [destroy_wires $nets] nets beside the changes"
  global_route -end_incremental

  # Route the changes
  # Where a pin still has no access point, the wires of every net on the
  # cells around that pin come off too, and routing runs again.
  for { set round 1 } { 1 } { incr round } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt \
      -droute_end_iter 64 -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { $round == 6 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> pin_inst pin_name] } {
      utl::error FLW 704 "Routing the repair stopped in round $round: $message"
    }
    # The router prints the name as the database holds it, escapes included
    set inst [[ord::get_db_block] findInst $pin_inst]
    if { $inst eq "NULL" } {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $pin_inst]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 705 "Routing the repair stopped on $pin_inst/$pin_name, which names no cell."
    }
    set beside [cells_beside $inst 2.0 2.0]
    set near_changes 0
    foreach cell $beside {
      if { [lsearch -exact $changed $cell] >= 0 } {
        incr near_changes
      }
    }
    set nets {}
    foreach neighbour $beside {
      lappend nets {*}[instance_nets $neighbour]
    }
    puts [format "Route repair: round %d stopped on %s/%s (%s, %d changed cells within 2 um); wires taken off %d nets" \
      $round [$inst getName] $pin_name [expr { [lsearch -exact $changed $inst] < 0 ? "unchanged" : "changed" }] \
      $near_changes [destroy_wires $nets]]
  }
}

# Check that every net is routed
if { ![design_is_routed] } {
  utl::error FLW 703 "Nets are unrouted after hold repair."
}

# Connect the supplies of new cells
global_connect

save_stage 5_3_route_repair.odb
