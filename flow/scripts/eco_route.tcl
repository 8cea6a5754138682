# Legalization and rerouting of an ECO on a routed block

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
  set box [$inst getBBox]
  set x_margin [ord::microns_to_dbu $x_margin_um]
  set y_margin [ord::microns_to_dbu $y_margin_um]
  return [cells_in_box [expr { [$box xMin] - $x_margin }] [expr { [$box yMin] - $y_margin }] \
    [expr { [$box xMax] + $x_margin }] [expr { [$box yMax] + $y_margin }]]
}

# Return the placed cells that overlap a box in database units
proc cells_in_box { x0 y0 x1 y1 } {
  set bin [ord::microns_to_dbu 5.0]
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

# Record each cell's master and place
proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Return the cells that are new or have another master than in a record
proc changed_cells { record } {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $record $name] || [lindex [dict get $record $name] 0] ne [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalize only the changed cells, a site clear of their neighbours
# A new cell that abutted a routed flop left its SE or D pin without an
# access point in the incremental route (DRT-1231). Unchanged cells are
# locked where they were routed, and placed again afterwards.
proc legalize_changes { changed } {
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
}

# Report the unchanged cells that legalization moved against a record
proc report_moved_cells { record label } {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $record $name] && [lrange [dict get $record $name] 1 2] ne [$inst getLocation] } {
      lappend moved "$name ([$inst getPlacementStatus], [lindex [dict get $record $name] 0] to [[$inst getMaster] getName])"
    }
  }
  puts "$label: [llength $moved] routed cells moved in legalization: [lrange $moved 0 9]"
  return [llength $moved]
}

# Count the violations in a detailed routing report
proc route_violations { report } {
  if { ![file exists $report] } {
    utl::error FLW 811 "No detailed routing report $report."
  }
  set stream [open $report]
  set count 0
  while { [gets $stream line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr count
    }
  }
  close $stream
  return $count
}

# Reroute the nets of the changed cells and of the cells beside them in
# their row, so that the router finds fresh access to every pin next to a
# change. Rows above and below keep their wires: taking 0.5 um all round
# rerouted 5,819 nets for 732 changes in the level's B0 round, against
# 1,060 nets for the row alone in its A0 repair. The incremental global
# route must have been started before the edits. Where a pin still has no
# access point, the wires of every net on the cells within 2 um of that pin
# come off too, and detailed routing runs again. Returns the rounds taken,
# and reports the router violations left, which it does not judge.
# "-end_iter N" caps the detailed router's iterations (64 by default);
# further arguments go to the incremental global route.
proc route_changes { changed report label args } {
  set end_iter 64
  set option [lsearch -exact $args -end_iter]
  if { $option >= 0 } {
    set end_iter [lindex $args $option+1]
    set args [lreplace $args $option $option+1]
  }
  index_cells
  set nets {}
  foreach inst $changed {
    foreach neighbour [cells_beside $inst 0.11 -0.01] {
      lappend nets {*}[instance_nets $neighbour]
    }
  }
  puts "$label: wires taken off [destroy_wires $nets] nets beside the changes"
  global_route -end_incremental {*}$args
  return [route_with_access_retries $changed $report $label $end_iter]
}

# Run the detailed router over what is unrouted, and where a pin has no
# access point (DRT-1231), take the wires off every net on the cells within
# 2 um of it and run it again, for up to six rounds. Returns the rounds
# taken; the violations left are reported, not judged.
proc route_with_access_retries { changed report label end_iter } {
  for { set round 1 } { 1 } { incr round } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -droute_end_iter $end_iter -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      # The caller decides what a round may leave: the B0 ECO's later
      # rounds route again over what its first round left
      puts "$label: [route_violations $report] router violations left after round $round"
      return $round
    }
    if { $round == 6 || ![regexp {Pin (\S+)/([^/\s]+) does not have access point} $route_log -> pin_inst pin_name] } {
      utl::error FLW 801 "$label: routing stopped in round $round: $message"
    }
    # The router prints the name as the database holds it, escapes included
    set inst [[ord::get_db_block] findInst $pin_inst]
    if { $inst eq "NULL" } {
      set inst [[ord::get_db_block] findInst [string map {\\ {}} $pin_inst]]
    }
    if { $inst eq "NULL" } {
      utl::error FLW 802 "$label: routing stopped on $pin_inst/$pin_name, which names no cell."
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
    puts [format "%s: round %d stopped on %s/%s (%s, %d changed cells within 2 um); wires taken off %d nets" \
      $label $round [$inst getName] $pin_name [expr { [lsearch -exact $changed $inst] < 0 ? "unchanged" : "changed" }] \
      $near_changes [destroy_wires $nets]]
  }
}

# Return the violations of a detailed routing report, each as its nets,
# its box in database units and its layer
proc route_violation_list { report } {
  if { ![file exists $report] } {
    utl::error FLW 813 "No detailed routing report $report."
  }
  set violations {}
  set nets {}
  set open 0
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { [string match "violation type:*" $line] } {
      if { $open } {
        close $stream
        utl::error FLW 814 "A violation in $report has no box."
      }
      set open 1
      set nets {}
    } elseif { [string match "srcs:*" $line] } {
      foreach source [lrange $line 1 end] {
        if { [string match "net:*" $source] } {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif { [regexp {^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer] } {
      if { !$open } {
        close $stream
        utl::error FLW 815 "A box in $report follows no violation."
      }
      lappend violations [list $nets [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] $layer]
      set open 0
    } elseif { $line ne "" && ![string match "congestion information:*" $line] && ![string match "comment:*" $line] } {
      close $stream
      utl::error FLW 816 "Unparsed line in $report: $line"
    }
  }
  close $stream
  if { $open } {
    utl::error FLW 814 "A violation in $report has no box."
  }
  return $violations
}

# Clear the violations that a detailed route capped in its iterations left
# The wires of each violation's signal nets come off, and the router
# routes them again from their guides, capped at 16 iterations. A
# violation that still stands against a supply shape is then routed again
# with that shape kept out (clear_supply_violations). Returns the
# violations left. Taking off more than the violating nets made matters
# worse: in the router's incremental mode its first three iterations route
# only the nets without wires, around every other wire, and on
# adjacency_route_9 taking off the 245 nets within 2 um of two violations
# gave 5,482 violations after the first iteration and 8 after sixteen, and
# on adjacency_route_10 the 88 nets within 1 um gave 2,074 and still 132
# after ten.
proc clear_route_violations { report label } {
  set violations [route_violation_list $report]
  set left [llength $violations]
  if { $left > 0 } {
    set nets {}
    foreach violation $violations {
      lappend nets {*}[signal_nets_named [lindex $violation 0]]
    }
    puts "$label: clearing, $left violations; wires taken off [destroy_wires $nets] nets"
    route_with_access_retries {} $report "$label, clearing" 16
    set left [llength [route_violation_list $report]]
  }
  if { $left > 0 } {
    set left [clear_supply_violations $report $label]
  }
  puts "$label: $left router violations left"
  return $left
}

# Return the signal nets of a list of net names
proc signal_nets_named { names } {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

# Reroute what still stands against a supply shape, with those shapes
# kept out
# On adjacency_route_9 and adjacency_route_10 two M3 spacing violations
# between a signal wire and the M3 pad of a grid via stack stood at the
# same places through every reroute of their nets: one at the end of a
# liveness flop's SE pin that begins over the pad, one a wire on the track
# 15 nm from a pad. For each violation against VDD or VSS, the signal
# net's cells overlapping the violation widened by 0.5 um are moved 0.6 um
# clear of it along their row, away from it, and legalized with every
# other cell locked (legalize_changes), and a routing
# obstruction covers the violation widened by 0.1 um on its layer while
# the violating nets, the moved cells' nets and their row neighbours'
# are routed again (route_changes); the obstructions are then removed.
# Returns the violations left.
proc clear_supply_violations { report label } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  index_cells
  set reach [ord::microns_to_dbu 0.5]
  set clear [ord::microns_to_dbu 0.6]
  set keep_out [ord::microns_to_dbu 0.1]
  set steps [dict create]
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
      utl::error FLW 819 "$label: no layer $layer_name in the technology."
    }
    lappend obstructions [odb::dbObstruction_create $block $layer [expr { $x0 - $keep_out }] \
      [expr { $y0 - $keep_out }] [expr { $x1 + $keep_out }] [expr { $y1 + $keep_out }]]
    set near [cells_in_box [expr { $x0 - $reach }] [expr { $y0 - $reach }] \
                [expr { $x1 + $reach }] [expr { $y1 + $reach }]]
    foreach net [signal_nets_named $names] {
      lappend nets $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [lsearch -exact $near $inst] < 0 || [dict exists $steps $inst]
             || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
          continue
        }
        set cell [$inst getBBox]
        if { [$cell xMin] + [$cell xMax] >= $x0 + $x1 } {
          set step [expr { $x1 + $clear - [$cell xMin] }]
        } else {
          set step [expr { $x0 - $clear - [$cell xMax] }]
        }
        puts [format "%s: moving %s (%s pin of %s) by %.3f um" $label [$inst getName] \
          [[$iterm getMTerm] getName] [$net getName] [expr { $step / double([$block getDbUnitsPerMicron]) }]]
        dict set steps $inst $step
      }
    }
  }
  if { [llength $obstructions] == 0 } {
    return [llength [route_violation_list $report]]
  }
  puts "$label: [llength $obstructions] violations against supply shapes kept out; wires taken off [destroy_wires $nets] nets"
  set moved [dict keys $steps]
  if { [llength $moved] > 0 } {
    # The incremental global route starts before the moves, so that the
    # moved cells' nets get new guides (route_changes says so too)
    set record [record_cells]
    global_route -start_incremental
    dict for {inst step} $steps {
      lassign [$inst getLocation] x y
      $inst setLocation [expr { $x + $step }] $y
    }
    legalize_changes $moved
    report_moved_cells $record $label
    route_changes $moved $report "$label, supply keep-out" -allow_congestion -end_iter 16
  } else {
    route_with_access_retries {} $report "$label, supply keep-out" 16
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  return [llength [route_violation_list $report]]
}

# Return the pins over their transition limit, from the checker's report
proc slew_violator_pins {} {
  set path [file join $::build_dir reports slew_violators.rpt]
  report_check_types -max_slew -violators -digits 1 > $path
  set pins {}
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name] } {
      lappend pins $name
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# Return the timing pin of a name from the checker's report, or nothing
# The report prints bus indices without the escapes that get_pins needs
# for a name that the netlist escapes.
proc timing_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# Return the next larger master of a cell's family and threshold voltage,
# or an empty string
# Families are read from ASAP7's names, FAMILYxDRIVE_ASAP7_75t_VT, and
# only masters that the resizer may use are taken.
proc next_drive_master { master } {
  set name [$master getName]
  if { ![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> family drive fast vt] } {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if { ![regexp {^([A-Za-z0-9]+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$other getName] -> other_family other_drive - other_vt] } {
        continue
      }
      if { $other_family ne $family || $other_vt ne $vt || $other_drive <= $drive || $other_drive >= $best_drive } {
        continue
      }
      set lib_cell [get_lib_cells -quiet */[$other getName]]
      if { [llength $lib_cell] == 0 || [get_property [lindex $lib_cell 0] dont_use] } {
        continue
      }
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}

# Upsize the driver of each net with a pin over its transition limit, for
# up to three passes, without new cells or nets
# New nets have no parasitics until the block is extracted again, so
# buffers that repair_design adds on a routed block are placed blind: on
# the level a second repair round that buffered a long output net for
# transition lost 12 ps of setup on it. Sizing keeps every net and its
# extracted parasitics. Returns the number of cells resized.
proc upsize_slew_drivers {} {
  set resized 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set changed 0
    set drivers {}
    foreach name [slew_violator_pins] {
      set pin [timing_pin $name]
      if { [llength $pin] == 0 } {
        set bterm [[ord::get_db_block] findBTerm $name]
        if { $bterm eq "NULL" } {
          puts "Slew repair: $name names no pin or port"
          continue
        }
        set net [$bterm getNet]
      } else {
        set net [[db_pin_of $pin] getNet]
      }
      set driver [net_driver $net]
      if { $driver eq "" || [[$driver getMaster] isBlock] || [lsearch -exact $drivers $driver] >= 0 } {
        continue
      }
      lappend drivers $driver
      set bigger [next_drive_master [$driver getMaster]]
      if { $bigger eq "" } {
        puts "Slew repair: [$driver getName] ([[$driver getMaster] getName]) has no larger size"
        continue
      }
      puts "Slew repair: $name, [$driver getName] [[$driver getMaster] getName] to [$bigger getName]"
      $driver swapMaster $bigger
      incr changed
    }
    incr resized $changed
    if { $changed == 0 } {
      break
    }
  }
  return $resized
}

# Return the database pin of a timing pin
proc db_pin_of { pin } {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  return [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
}
