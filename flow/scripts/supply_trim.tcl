# Supply vias beside signal wires

source [file join [file dirname [info script]] flow_setup.tcl]
read_db $build_dir/5_4_fill.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read a router check report as a list of {type sources layer box}
# Every line must be understood, so that a changed report format stops the
# stage instead of hiding a violation.
proc read_drc_report { path } {
  global dbu
  set violations {}
  set stream [open $path]
  set type ""
  set sources {}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^violation type: (.+)$} $line -> type] } {
      set sources {}
    } elseif { [regexp {^\s+srcs: (.*)$} $line -> text] } {
      set sources [regexp -all -inline {\S+} $text]
    } elseif { [regexp {^\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
                  $line -> x0 y0 x1 y1 layer] } {
      set box [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $dbu) } }]
      lappend violations [list $type $sources $layer $box]
    } elseif { [string trim $line] ne "" } {
      close $stream
      utl::error FLW 850 "Unread line in $path: $line"
    }
  }
  close $stream
  return $violations
}

proc supply_net { net } {
  expr { [$net getSigType] in {POWER GROUND} }
}

proc box_layers { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [[$box getTechLayer] getName]
}

proc box_centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Small shapes of a supply net, the vias and pads of its strap stacks
proc stack_boxes { net } {
  set limit [expr { round(0.25 * $::dbu) }]
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { [$box getDX] < $limit && [$box getDY] < $limit } {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Count the stacks that join a rail at the row of a stack, itself left out
proc rail_stacks { net centre } {
  lassign $centre x y
  set rail ""
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M2"
           && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax] } {
        set rail $box
      }
    }
  }
  if { $rail eq "" } {
    return 0
  }
  set count 0
  foreach box [stack_boxes $net] {
    lassign [box_centre $box] box_x box_y
    if { [$box isVia] && [lindex [box_layers $box] 0] eq "M2" && abs($box_y - $y) <= 2
         && [$rail xMin] <= $box_x && $box_x <= [$rail xMax] && abs($box_x - $x) > 2 } {
      incr count
    }
  }
  return $count
}

# Check again where stacks were taken out
# The router keeps the shapes that it read first, so this runs in a session
# of its own.
proc check_trimmed_stacks { record } {
  global build_dir dbu
  set stream [open $record]
  set removed [lmap line [split [string trim [read $stream]] \n] { split $line \t }]
  close $stream
  set after $build_dir/reports/supply_trim_after.rpt
  set left 0
  foreach entry $removed {
    lassign $entry name x y
    drt::check_drc -box [list [expr { $x - $dbu }] [expr { $y - $dbu }] [expr { $x + $dbu }] [expr { $y + $dbu }]] \
      -output_file $after
    foreach violation [read_drc_report $after] {
      if { [lsearch -exact [lindex $violation 1] "net:$name"] >= 0 } {
        puts "Supply trim: still beside the $name stack at $x $y: $violation"
        incr left
      }
    }
  }
  puts "Supply trim: [llength $removed] stacks taken out, $left supply items left beside them"
  if { $left > 0 } {
    utl::warn FLW 852 "$left supply items are left where stacks were taken out; sign-off's routing check judges them."
  }
}

# Find the spacing violations between signal wires and supply shapes
# The router leaves a few of these where a strap's via stack puts an M3 pad
# on every rail and the logic beside it is too dense to route round. A stack
# on a rail that keeps other stacks carries little of the rail's current, so
# the stack is taken out instead of the wire. The static IR check of the
# sign-off judges the grid without it.
proc trim_supply_stacks { record } {
  global build_dir block dbu
  set before $build_dir/reports/supply_trim_before.rpt
  drt::check_drc -output_file $before
  set violations [read_drc_report $before]
  puts "Supply trim: [llength $violations] router check items before the trim"

  set removed {}
  foreach violation $violations {
    lassign $violation type sources layer area
    if { ![string match "*Spacing*" $type] || [llength $sources] != 2 } {
      continue
    }
    set supplies {}
    set signals {}
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if { $net eq "NULL" } {
        utl::error FLW 851 "The report names net $name, which the database does not have."
      }
      if { [supply_net $net] } {
        lappend supplies $net
      } else {
        lappend signals $net
      }
    }
    if { [llength $supplies] != 1 || [llength $signals] != 1 } {
      continue
    }
    set supply [lindex $supplies 0]
    lassign $area x0 y0 x1 y1

    # Find the pad at the violation and every box of its stack
    set centre ""
    foreach box [stack_boxes $supply] {
      if { $layer in [box_layers $box] && [$box xMin] <= $x1 + 1 && [$box xMax] >= $x0 - 1
           && [$box yMin] <= $y1 + 1 && [$box yMax] >= $y0 - 1 } {
        set centre [box_centre $box]
      }
    }
    if { $centre eq "" } {
      puts "Supply trim: no strap stack of [$supply getName] at $area on $layer; left to the sign-off"
      continue
    }
    set others [rail_stacks $supply $centre]
    if { $others < 2 } {
      puts "Supply trim: the rail at [$supply getName] $centre keeps $others other stacks; stack left"
      continue
    }
    set stack {}
    foreach box [stack_boxes $supply] {
      lassign [box_centre $box] box_x box_y
      if { abs($box_x - [lindex $centre 0]) <= 2 && abs($box_y - [lindex $centre 1]) <= 2 } {
        lappend stack $box
      }
    }

    # Take the stack out
    set names [lmap box $stack { join [box_layers $box] - }]
    foreach box $stack {
      odb::dbSBox_destroy $box
    }
    lappend removed [join [list [$supply getName] {*}$centre] \t]
    puts [format "Supply trim: took out the %s stack at %.3f %.3f um (%s) beside %s; its rail keeps %d stacks" \
      [$supply getName] [expr { [lindex $centre 0] / double($dbu) }] [expr { [lindex $centre 1] / double($dbu) }] \
      [join $names ", "] [[lindex $signals 0] getName] $others]
  }

  set stream [open $record w]
  puts -nonewline $stream [join $removed \n]
  close $stream
  puts "Supply trim: [llength $removed] stacks taken out"
}

set record $build_dir/reports/supply_trim.tsv
if { [info exists ::env(TRIM_STEP)] && $::env(TRIM_STEP) eq "check" } {
  check_trimmed_stacks $record
} else {
  trim_supply_stacks $record
  save_stage 5_4_fill.odb
}
