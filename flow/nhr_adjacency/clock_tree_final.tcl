# Adjacency clock tree refinement

# Return the clock nets of the tree by depth from the clock port
proc clock_net_levels {} {
  set levels {}
  set queue [list [list [[ord::get_db_block] findNet clk] 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    dict lappend levels $depth $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] } {
        set next [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* $master] } {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if { $next ne "NULL" } {
        lappend queue [list $next [expr { $depth + 1 }]]
      }
    }
  }
  return $levels
}

# Return the bounding box of sinks {iterm x y} as {width height}
proc sink_extent { sinks } {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  return [list [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }] \
    [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]]
}

# Return the half perimeter of the sinks' bounding box
proc sink_span { sinks } {
  lassign [sink_extent $sinks] width height
  return [expr { $width + $height }]
}

# Split a group of sinks in two along its longer side, at the cut that
# leaves the smaller of the two larger spans
proc split_sinks { sinks } {
  lassign [sink_extent $sinks] width height
  set index [expr { $width > $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $sinks]
  set count [llength $sorted]
  set best ""
  set best_cost 1e12
  for { set cut 1 } { $cut < $count } { incr cut } {
    set low [lrange $sorted 0 [expr { $cut - 1 }]]
    set high [lrange $sorted $cut end]
    set cost [expr { max([sink_span $low], [sink_span $high]) + 500 * abs(2 * $cut - $count) }]
    if { $cost < $best_cost } {
      set best [list $low $high]
      set best_cost $cost
    }
  }
  return $best
}

# Cut sinks into at least a given number of groups, each within a span and
# a fanout where a limit is given (0 for none)
proc group_sinks { sinks least span_limit fanout_limit } {
  set groups [list $sinks]
  while { 1 } {
    set worst -1
    set worst_cost 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      set group [lindex $groups $index]
      if { [llength $group] < 2 } {
        continue
      }
      set span [sink_span $group]
      set over [expr { ($span_limit > 0 && $span > $span_limit) || \
        ($fanout_limit > 0 && [llength $group] > $fanout_limit) }]
      if { !$over && [llength $groups] >= $least } {
        continue
      }
      set cost [expr { $span + ($over ? 1e9 : 0) }]
      if { $cost > $worst_cost || $worst < 0 } {
        set worst $index
        set worst_cost $cost
      }
    }
    if { $worst < 0 } {
      return $groups
    }
    set groups [lreplace $groups $worst $worst {*}[split_sinks [lindex $groups $worst]]]
  }
}

# Return a location beside the logic for a buffer, outside the macros
proc buffer_site { x y } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x >= [$box xMin] && $x < [$box xMax] + 1000 && $y > [$box yMin] && $y < [$box yMax] } {
      set x [expr { [$box xMax] + 1000 }]
    }
  }
  return [list $x $y]
}

# Regroup the clock pins of sibling leaf buffers by location
# The leaf buffers that one net drives share their clock pins out again by
# location, within a span and a fanout, each buffer placed at the centre of
# its group. A group beyond the number of buffers is fed by a copy of the
# buffer from the same net, so every pin keeps its depth in the tree. Nets
# whose buffers also drive buffers are left alone. Returns the number of
# buffers added.
proc regroup_siblings { net span_limit fanout_limit } {
  set chip_block [ord::get_db_block]
  set siblings {}
  set sinks {}
  set last_level 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buf_* [$inst getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set loads {}
    set fixed 0
    foreach load [$output getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      if { [string match sram_clock_buf_* [$load_inst getName]] || [[$load_inst getMaster] isBlock] } {
        set fixed 1
      }
      if { [string match BUF* [[$load_inst getMaster] getName]] } {
        set last_level 0
      }
      lassign [$load getAvgXY] ok x y
      lappend loads [list $load $x $y]
    }
    if { $fixed || [llength $loads] == 0 } {
      continue
    }
    lappend siblings $inst
    lappend sinks {*}$loads
  }
  if { [llength $siblings] == 0 || !$last_level } {
    return 0
  }

  # Leave compact groups alone
  set spread 0
  foreach inst $siblings {
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lassign [$load getAvgXY] ok x y
        lappend loads [list $load $x $y]
      }
    }
    if { [sink_span $loads] > $span_limit || [llength $loads] > $fanout_limit } {
      set spread 1
    }
  }
  if { !$spread } {
    return 0
  }

  set groups [group_sinks $sinks [llength $siblings] $span_limit $fanout_limit]

  # Match groups and buffers in order along the column
  set order {}
  foreach inst $siblings {
    lappend order [list $inst [lindex [$inst getLocation] 1]]
  }
  set siblings {}
  foreach pair [lsort -integer -index 1 $order] {
    lappend siblings [lindex $pair 0]
  }
  set centres {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr { $sum_x + [lindex $sink 1] }]
      set sum_y [expr { $sum_y + [lindex $sink 2] }]
    }
    lappend centres [list $group [expr { int($sum_x / [llength $group]) }] [expr { int($sum_y / [llength $group]) }]]
  }
  set centres [lsort -integer -index 2 $centres]

  set added 0
  set master [[lindex $siblings 0] getMaster]
  for { set index 0 } { $index < [llength $centres] } { incr index } {
    lassign [lindex $centres $index] group cx cy
    if { $index < [llength $siblings] } {
      set buffer [lindex $siblings $index]
      set output [[$buffer findITerm Y] getNet]
    } else {
      set number [incr ::clock_group_buffers]
      set buffer [odb::dbInst_create $chip_block $master clock_group_buf_$number]
      set output [odb::dbNet_create $chip_block clock_group_net_$number]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr added
    }
    $buffer setLocation {*}[buffer_site $cx $cy]
    $buffer setPlacementStatus PLACED
    foreach sink $group {
      set iterm [lindex $sink 0]
      if { [$iterm getNet] ne $output } {
        $iterm disconnect
        $iterm connect $output
      }
    }
  }
  return $added
}

set chip_block [ord::get_db_block]

# Take the SRAMs off the tree while it changes
foreach entry $sram_entries {
  lassign $entry iterm root_name chain
  unhang_sram $iterm $chain
}

# The registers without a clock gate keep the tree builder's branch
# An earlier version of this addition rebuilt that branch as an even tree
# balanced on placement estimates. Its upper nets, up to 100 um long,
# routed on the lower layers and clocked its leaves 40 to 65 ps later on
# the routes than estimated (the other leaves: 8 to 20 ps), so the
# registers spread from 270 to 363 ps (adjacency_route_4). Left to the
# tree builder, the stage's transition repair and its branch balancing,
# the same placement routed globally without overflow, as with the rebuilt
# branch, and with setup at -37 ps instead of -108 ps before repair.

# Regroup from the last level of the tree up
set clock_group_buffers 0
set levels [clock_net_levels]
foreach depth [lsort -integer -decreasing [dict keys $levels]] {
  if { $depth == 0 } {
    continue
  }
  foreach net [dict get $levels $depth] {
    regroup_siblings $net 45000 12
  }
}
puts "Clock tree: sinks regrouped by location, $clock_group_buffers buffers added"

# Split the upper nets that span the column
# The copies above hang on the net of the buffer that they copy, so the
# first net under each liveness word's gate drives eight buffers over up to
# 127 um of the column. On adjacency_route_7's sign-off extraction that net
# (46.6 fF, 34.7 ps of wire, 121 ps of transition at its far load) clocked
# the far leaves of u_liveness.g_word[39] and [45] 40 to 53 ps after the
# mean register, where the placement estimate had them inside 25 ps. Where
# a clock gate drives the buffer of such a net, the buffer is copied on the
# gate's output and the loads are cut in two halves along the column, each
# buffer at the centre of its half, so no pin changes depth; the gate is
# upsized to ICGx4 to drive the two. A first version cut the loads into
# groups of four within 60 um and left the gates at ICGx1: the gates then
# drove four buffers over the column with 379 ps of transition at the slow
# corner, and their registers were clocked up to 508 ps after the clock pin
# on the placement estimate. Returns the copies made.
proc split_upper_nets { span_limit fanout_limit } {
  set chip_block [ord::get_db_block]
  set levels [clock_net_levels]
  set copies 0
  foreach depth [lsort -integer [dict keys $levels]] {
    foreach net [dict get $levels $depth] {
      set driver [net_driver $net]
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        continue
      }
      set input [[$driver findITerm A] getNet]
      if { $input eq "NULL" || [llength [$input getITerms]] != 2 } {
        continue
      }
      set gate [net_driver $input]
      if { $gate eq "" || ![string match ICG* [[$gate getMaster] getName]] } {
        continue
      }
      set loads {}
      set movable 1
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_buf_* [$inst getName]] } {
          set movable 0
          break
        }
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
      }
      if { !$movable || [llength $loads] <= $fanout_limit || [sink_span $loads] <= $span_limit } {
        continue
      }
      set groups [split_sinks $loads]
      $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
      set first 1
      foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
          set sum_x [expr { $sum_x + [lindex $load 1] }]
          set sum_y [expr { $sum_y + [lindex $load 2] }]
        }
        set cx [expr { int($sum_x / [llength $group]) }]
        set cy [expr { int($sum_y / [llength $group]) }]
        if { $first } {
          set buffer $driver
          set output $net
          set first 0
        } else {
          set number [incr ::clock_split_buffers]
          set buffer [odb::dbInst_create $chip_block [$driver getMaster] clock_split_buf_$number]
          set output [odb::dbNet_create $chip_block clock_split_net_$number]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $input
          [$buffer findITerm Y] connect $output
          incr copies
        }
        $buffer setLocation {*}[buffer_site $cx $cy]
        $buffer setPlacementStatus PLACED
        foreach load $group {
          set iterm [lindex $load 0]
          if { [$iterm getNet] ne $output } {
            $iterm disconnect
            $iterm connect $output
          }
        }
      }
    }
  }
  return $copies
}
set clock_split_buffers 0
puts "Clock tree: upper nets split, [split_upper_nets 60000 4] buffers added"

# Clock gates in SLVT
# The addition before the tree put every clock gate in SLVT; the gates that
# the transition repair upsized since then are RVT ICGx4, and take the SLVT
# cell too.
set gates_swapped [swap_clock_gates_to_slvt]
puts "Clock tree: $gates_swapped upsized clock gates in SLVT"
detailed_placement
estimate_parasitics -placement

# Put the roots of the tree beside the clock pin
# The clock pin stands on the west edge in the gap between the lanes'
# macros, and the tree builder put the two roots (the gates' tree and the
# ungated registers') about 25 um east of it, so the port's BUFx2 driver
# reached them over that wire in 38 ps on the global routes of a trial
# build. The roots are moved into the gap beside the pin, where the port
# drives a short wire and the roots, which are BUFx12, drive the distance.
set clock_pin_y 0
foreach bpin [[$chip_block findBTerm clk] getBPins] {
  foreach box [$bpin getBoxes] {
    set clock_pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
}
set root_x [ord::microns_to_dbu 1.0]
foreach iterm [[[$chip_block findBTerm clk] getNet] getITerms] {
  set root [$iterm getInst]
  $root setLocation $root_x $clock_pin_y
  $root setPlacementStatus PLACED
  puts "Clock tree: root [$root getName] beside the clock pin"
  set root_x [expr { $root_x + [[$root getMaster] getWidth] }]
}
detailed_placement
estimate_parasitics -placement

# Hang the SRAMs again
# Each SRAM is fed as before, from the tree net and chain length that put
# its pin nearest 35 ps ahead of the mean register arrival, and the choice
# is corrected by the measured error for up to four passes.
set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
set entries {}
foreach entry $sram_entries {
  lassign $entry iterm root_name
  lassign [choose_sram_feed $iterm $root_name $target 0.0] feed stages predicted
  set chain [hang_sram $iterm $feed $stages]
  lappend entries [list $iterm $root_name $chain $feed $stages $predicted 0.0 {}]
}
set sram_entries $entries
detailed_placement
estimate_parasitics -placement
for { set pass 0 } { $pass < 5 } { incr pass } {
  set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
  set moves 0
  set entries {}
  foreach entry $sram_entries {
    lassign $entry iterm root_name chain feed stages predicted correction best
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival_ps [get_pins $name/clk] clk slow]
    set error [expr { abs($arrival - $target) }]
    puts [format "Clock tree: %s at %.1f ps against a target of %.1f ps, %d stages" $name $arrival $target $stages]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $feed $stages $predicted $correction]
    }
    if { $error <= 6.0 || ($pass == 4 && $error <= [lindex $best 0] + 3.0) } {
      lappend entries [list $iterm $root_name $chain $feed $stages $predicted $correction $best]
      continue
    }
    unhang_sram $iterm $chain
    if { $pass == 4 } {
      lassign $best - feed stages predicted correction
    } else {
      set correction [expr { $correction + $arrival - $predicted }]
      lassign [choose_sram_feed $iterm $root_name $target $correction] feed stages predicted
    }
    set chain [hang_sram $iterm $feed $stages]
    lappend entries [list $iterm $root_name $chain $feed $stages $predicted $correction $best]
    incr moves
  }
  set sram_entries $entries
  if { $moves == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Clock routing layers
# The tree is balanced on wires estimated on M5. The global router holds
# the clock nets that feed only tree cells (trunk, gate and split nets)
# to M5 and M6, and routes the nets that reach register clock pins as
# signal nets. On the global routes of a trial build this cut the latest
# registers' lead over the mean from 70 to 50 ps before the flavour
# balance. The setting is stored in the database for global routing.
set_routing_layers -signal M2-M6 -clock M5-M6
puts "Clock routing layers: M5-M6"
