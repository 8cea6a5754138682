# Clock tree synthesis

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
open_stage 3_3_place.odb func {slow fast}
set chip_block [ord::get_db_block]

# Take the SRAM clock pins off the tree builder
# The tree builder puts the SRAMs on a leaf of their own, whose wire spans
# the macro column (232 ps of slow-corner transition on the adjacency).
# They are hung on the register tree after it is built, each through a
# buffer of its own beside its pin.
set sram_pins {}
foreach inst [$chip_block getInsts] {
  if { [[$inst getMaster] getName] in $macro_masters($block) } {
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

source_block_additions clock_tree

# Build the tree from SLVT BUFx12
# With LVT buffers the level's latest register was clocked 376 ps after the
# clock pin at the slow corner, against a limit of 350 ps.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Legalize the tree buffers
set_placement_padding -global -left 0 -right 0
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair clock transition
# Sign-off limits the transition at clock pins to 60 ps at the typical
# corner, and the tree builder leaves wires of up to 170 um between its
# upper levels. Each clock net whose worst sink sees more than the limit at
# the slow corner is repaired once: a clock gate is upsized to ICGx4, and a
# buffer's sinks are cut into runs of at most 40 um along the column, each
# fed by a BUFx12 at its centre (halfway along the wire for a lone sink
# further than 40 um). Every sink of the net then has one stage more, so
# the net's subtrees stay balanced; repairing a net again would chain the
# stages, which clocked some registers 57 ps late. Returns the number of
# nets changed.
proc repair_clock_slew { limit_ps } {
  set chip_block [ord::get_db_block]
  set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set changes 0
  foreach net [$chip_block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        continue
      }
      lassign [[$iterm getInst] getLocation] sx sy
      lappend sinks [list $iterm $sx $sy]
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr { max($worst, $slew) }]
    }
    if { $worst <= $limit_ps || $driver eq "" } {
      continue
    }
    if { [string match clock_slew_buf_* [$driver getName]] || [$net getName] in $::clock_slew_repaired } {
      puts [format "Clock slew: %s %.1f ps, repaired once already" [$net getName] $worst]
      continue
    }
    lappend ::clock_slew_repaired [$net getName]
    set master [[$driver getMaster] getName]
    if { [string match ICGx1_* $master] || [string match ICGx2_* $master] } {
      $driver swapMaster $gate_master
      puts [format "Clock slew: %s %.1f ps, %s upsized to ICGx4" [$net getName] $worst [$driver getName]]
      incr changes
      continue
    }
    if { ![string match BUF* $master] } {
      puts [format "Clock slew: %s %.1f ps, driver %s left as it is" [$net getName] $worst $master]
      continue
    }

    # Cut the sinks into runs along y
    lassign [$driver getLocation] dx dy
    set runs {}
    set run {}
    set run_start 0
    foreach sink [lsort -integer -index 2 $sinks] {
      set sy [lindex $sink 2]
      if { [llength $run] > 0 && $sy - $run_start > 40000 } {
        lappend runs $run
        set run {}
      }
      if { [llength $run] == 0 } {
        set run_start $sy
      }
      lappend run $sink
    }
    lappend runs $run

    # Feed each distant run from a buffer at its centre
    set fed 0
    foreach run $runs {
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $run {
        set sum_x [expr { $sum_x + [lindex $sink 1] }]
        set sum_y [expr { $sum_y + [lindex $sink 2] }]
      }
      set cx [expr { int($sum_x / [llength $run]) }]
      set cy [expr { int($sum_y / [llength $run]) }]
      set distance [expr { abs($cx - $dx) + abs($cy - $dy) }]
      if { [llength $run] == 1 && $distance > 40000 } {
        # A lone distant sink gets its buffer halfway along the wire
        set cx [expr { ($cx + $dx) / 2 }]
        set cy [expr { ($cy + $dy) / 2 }]
      }
      set index [incr ::clock_slew_repeaters]
      set repeater [odb::dbInst_create $chip_block $repeater_master clock_slew_buf_$index]
      set output [odb::dbNet_create $chip_block clock_slew_net_$index]
      $output setSigType CLOCK
      $repeater setLocation $cx $cy
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach sink $run {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      incr fed
    }
    puts [format "Clock slew: %s %.1f ps, %d sinks in %d runs, %d fed by new buffers" \
      [$net getName] $worst [llength $sinks] [llength $runs] $fed]
    if { $fed > 0 } {
      incr changes
    }
  }
  if { $changes > 0 } {
    detailed_placement
    estimate_parasitics -placement
  }
  return $changes
}

# Run the transition repair once
proc repair_clock_slew_passes { limit_ps } {
  repair_clock_slew $limit_ps
}
set ::clock_slew_repeaters 0
set ::clock_slew_repaired {}
repair_clock_slew_passes 55.0

# Balance the branches
# The tree builder matches gated and free branches only coarsely, so
# their mean arrivals spread over about 100 ps.
balance_branches branch_delay {estimate_parasitics -placement}

# Clock the SRAMs ahead of the registers
# Each SRAM clock pin gets a BUFx12 beside it, fed from the net of the
# register tree within 60 um whose arrival brings the pin closest to 35 ps
# ahead of the mean register arrival. A second pass corrects the choice by
# the error that the first one measured.
proc tree_nets_below { net_name } {
  set chip_block [ord::get_db_block]
  set found {}
  set queue [list [$chip_block findNet $net_name]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match BUF* [[$load getMaster] getName]] && ![string match sram_clock_buf_* [$load getName]] } {
        set next [[$load findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# Return the best {net stages predicted} to feed an SRAM clock pin from:
# a net of the register tree and a chain of BUFx12 stages towards the pin,
# one stage for each 60 um of distance at least, taken as 20 ps a stage
# plus the correction that an earlier pass measured
proc choose_sram_feed { iterm root_name target correction } {
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_error 1e9
  foreach net [tree_nets_below $root_name] {
    set driver [net_driver $net]
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getLocation] lx ly
    set distance [expr { (abs($lx - $px) + abs($ly - $py)) / 1000.0 }]
    set arrival [clock_arrival_ps [get_pins [$driver getName]/Y] clk slow]
    if { $arrival eq "" } {
      continue
    }
    set least [expr { 1 + int($distance / 60.0) }]
    for { set stages $least } { $stages <= $least + 3 } { incr stages } {
      set predicted [expr { $arrival + 20.0 * $stages + $correction }]
      set error [expr { abs($predicted - $target) + 0.5 * ($stages - 1) }]
      if { $error < $best_error } {
        set best [list $net $stages $predicted]
        set best_error $error
      }
    }
  }
  return $best
}

# Build a chain of stages from a net to an SRAM clock pin, spaced evenly
# from the net's driver to the pin; returns the chain's instances
proc hang_sram { iterm feed stages } {
  global sram_master sram_chains
  set chip_block [ord::get_db_block]
  lassign [$iterm getAvgXY] ok px py
  lassign [[net_driver $feed] getLocation] lx ly
  set name [[$iterm getInst] getName]
  set chain {}
  set net $feed
  for { set index 1 } { $index <= $stages } { incr index } {
    set number [incr sram_chains]
    set buffer [odb::dbInst_create $chip_block $sram_master sram_clock_buf_$number]
    set output [odb::dbNet_create $chip_block sram_clock_net_$number]
    $output setSigType CLOCK
    $buffer setLocation [expr { $lx + ($px - $lx) * $index / $stages }] \
      [expr { $ly + ($py - $ly) * $index / $stages }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    lappend chain $buffer
  }
  $iterm connect $net
  return $chain
}

# Remove an SRAM's chain
proc unhang_sram { iterm chain } {
  $iterm disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set sram_chains 0
set sram_entries {}
set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
foreach entry $sram_pins {
  lassign $entry iterm root_name
  set choice [choose_sram_feed $iterm $root_name $target 0.0]
  if { $choice eq "" } {
    utl::error FLW 731 "No clock tree net can feed [[$iterm getInst] getName]."
  }
  lassign $choice feed stages predicted
  set chain [hang_sram $iterm $feed $stages]
  lappend sram_entries [list $iterm $root_name $chain $feed $stages $predicted 0.0 {}]
}
detailed_placement
estimate_parasitics -placement

# Passes 0 to 3 try better feeds, pass 4 goes back to the best feed
# measured if the last one is worse, and pass 5 only reports
for { set pass 0 } { $pass < 6 } { incr pass } {
  set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
  set moves 0
  set entries {}
  foreach entry $sram_entries {
    lassign $entry iterm root_name chain feed stages predicted correction best
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival_ps [get_pins $name/clk] clk slow]
    set error [expr { abs($arrival - $target) }]
    puts [format "Clock tree: %s at %.1f ps against a target of %.1f ps, %d stages" \
      $name $arrival $target $stages]
    if { $best eq "" || $error < [lindex $best 0] } {
      set best [list $error $feed $stages $predicted $correction]
    }
    if { $error <= 10.0 || $pass == 5 || ($pass == 4 && $error <= [lindex $best 0] + 3.0) } {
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
    puts [format "Clock tree: %s fed from %s through %d stages instead" $name [$feed getName] $stages]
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

# Repair transition again after the moves above
repair_clock_slew_passes 55.0

source_block_additions clock_tree_final

# Remove tree buffers left without a load
set removed 1
while { $removed > 0 } {
  set removed 0
  foreach inst [$chip_block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [$output getITerms]] > 1 } {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
estimate_parasitics -placement

# Order the scan chains by clock leaf
# The chains were stitched by location before the tree existed, and 1,647
# of the level's 3,402 shifts then crossed into another leaf and fell under
# the 10 ps hold margin at the fast corner. The new order goes to
# scan_chains_cts.json, and scan_chains.json stays the placed netlist's.
source $script_dir/scan_reorder.tcl
estimate_parasitics -placement

# Report the tree
set stream [open $build_dir/reports/clock_tree.txt w]
puts $stream [join [report_clock_arrivals {slow fast}] "\n"]
close $stream
report_clock_skew -digits 1
report_slack_summary "After the clock tree, before the budgets follow it"

# Connect the supplies of new cells
global_connect

save_stage 4_1_cts.odb
