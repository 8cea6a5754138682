# Adjacency addition to global routing: clock balance by threshold voltage
#
# Sign-off holds every register on a port path within 5% of the period
# (44.4 ps) of the mean register clock arrival, at every corner. The tree
# is balanced on placement parasitics, and on the global routes, which
# predict the routed tree to within 6 ps, its registers spread further
# (adjacency_route_6: 286.4 to 374.0 ps; adjacency_route_7 routed: 282.4 to
# 382.0 ps around a mean of 328.6 ps, 16 port registers outside the window).
# Moving or resizing clock buffers here would move cells and reroute the
# tree. A buffer's or clock gate's threshold flavour changes its delay
# without changing its footprint (BUFx12 at SS, 40 ps in and 23 fF out:
# SLVT 27.3 ps, LVT 33.7 ps, RVT 43.8 ps), so each swap slows one subtree
# and leaves every wire as it is. Early subtrees are slowed; the late
# registers come inside the window as the mean rises with the subtrees
# slowed around them. balance_clock_flavours below says how the swaps are
# chosen, applied and stopped.

# Slower flavour of a clock cell's master, or an empty string
proc slower_flavour { master_name } {
  if { [regexp {^((?:BUF|ICG)[A-Za-z0-9]+_ASAP7_75t_)(SL|L)$} $master_name -> stem tag] } {
    return [expr { $tag eq "SL" ? "${stem}L" : "${stem}R" }]
  }
  return ""
}

# Timing pin of an instance's pin from the database's names
proc cell_timing_pin { inst_name pin_name } {
  set pin [get_pins -quiet $inst_name/$pin_name]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
  }
  if { [llength $pin] == 0 } {
    utl::error FLW 720 "Clock flavours: no timing pin $inst_name/$pin_name"
  }
  return $pin
}

# The tree below the clock port: a dict of clock cells, each with its
# output pin name and the indices of the register and SRAM clock pins below
# it. The SRAM pins count with the registers, so that their feeds are
# slowed with the mean instead of falling behind it (the project's skew
# target counts them).
proc clock_cells_and_sinks { registers_var } {
  upvar 1 $registers_var registers
  set registers {}
  set index_of [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set index_of [sta::sta_to_db_pin $pin] [llength $registers]
    lappend registers $pin
  }
  set chip_block [ord::get_db_block]
  set cells [dict create]
  # Walk down from the port, recording each cell's chain of ancestors
  set queue [list [list [[$chip_block findBTerm clk] getNet] {}]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net ancestors
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if { [string match BUF* $master] } {
        set output Y
      } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        set output GCLK
      }
      if { $output ne "" } {
        set next [[$inst findITerm $output] getNet]
        set name [$inst getName]
        set input [expr { $output eq "Y" ? "A" : "CLK" }]
        dict set cells $name [dict create output $output sinks {} \
          in_pin [cell_timing_pin $name $input] out_pin [cell_timing_pin $name $output]]
        if { $next ne "NULL" } {
          lappend queue [list $next [concat $ancestors [list $name]]]
        }
        continue
      }
      set key $iterm
      if { [dict exists $index_of $key] } {
        set index [dict get $index_of $key]
        foreach ancestor $ancestors {
          dict with cells $ancestor { lappend sinks $index }
        }
      }
    }
  }
  return $cells
}

# Slow arrivals in ps of the register clock pins, in order
proc register_arrivals { registers } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $registers {
    set arrival [clock_arrival_ps $pin clk slow]
    if { $arrival eq "" } {
      utl::error FLW 721 "Clock flavours: no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  return $arrivals
}

# Worst slow transition in ps at the loads of a cell's output net
proc output_net_slew_ps { inst_name output } {
  set worst 0.0
  set output_iterm [[[ord::get_db_block] findInst $inst_name] findITerm $output]
  foreach iterm [[$output_iterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [cell_timing_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    set slew [expr { [get_property $pin slew_max] * 1.0 }]
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}

# Spread of a list of arrivals about their mean: {mean early late}
proc arrival_spread { arrivals } {
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  return [list $mean [expr { $mean - [tcl::mathfunc::min {*}$arrivals] }] \
    [expr { [tcl::mathfunc::max {*}$arrivals] - $mean }]]
}

# Swap clock cells to slower flavours, in rounds, until every register
# is within window_ps of the mean or no swap helps
#
# A swap takes the estimated parasitics off the cell's nets, and while the
# estimator watches the database it also marks them, after which every
# repair command in the session stops (EST-0104, inconsistent parasitics
# state). The estimator stops watching when a repair command ends, and
# estimate_parasitics starts it again. So each round plans its swaps on the
# arrivals as they stand, with each swap's step predicted from the cell's
# own delay (SLVT to LVT +23%, LVT to RVT +30%, from the BUFx12 tables
# above), applies them right after a repair_design, and estimates the
# parasitics once. A round whose measured total outside the window does not
# fall is taken back, and the rounds stop. Cells whose loads already see
# more than slew_limit_ps / 1.3 are left alone, so that no swap takes a
# transition past the limit.
proc balance_clock_flavours { window_ps slew_limit_ps max_rounds round_swaps } {
  set cells [clock_cells_and_sinks registers]
  set count [llength $registers]
  set arrivals [register_arrivals $registers]
  lassign [arrival_spread $arrivals] mean early late
  set excess [window_excess $arrivals $mean $window_ps]
  puts [format "Clock flavours: %d registers, %d clock cells; mean %.1f ps, %.1f ps early to %.1f ps late, %.1f ps outside %.1f ps" \
    $count [dict size $cells] $mean $early $late $excess $window_ps]
  set total_swaps 0
  for { set round 1 } { $round <= $max_rounds && $excess > 0.0 } { incr round } {
    # Each candidate's delay and transition as the round starts
    set steps [dict create]
    dict for {name cell} $cells {
      if { [llength [dict get $cell sinks]] == 0 } {
        continue
      }
      set master [[[ord::get_db_block] findInst $name] getMaster]
      set slower [slower_flavour [$master getName]]
      if { $slower eq "" } {
        continue
      }
      if { [output_net_slew_ps $name [dict get $cell output]] > $slew_limit_ps / 1.3 } {
        continue
      }
      set delay [expr { [clock_arrival_ps [dict get $cell out_pin] clk slow] \
        - [clock_arrival_ps [dict get $cell in_pin] clk slow] }]
      set ratio [expr { [string match *_SL [$master getName]] ? 0.23 : 0.30 }]
      if { $delay > 0.0 } {
        dict set steps $name [list [expr { $ratio * $delay }] $slower [$master getName]]
      }
    }
    set steps_all $steps
    # Plan the round's swaps on predicted arrivals
    set predicted $arrivals
    set predicted_mean $mean
    set predicted_excess $excess
    set planned {}
    set latest [tcl::mathfunc::max {*}$arrivals]
    while { [llength $planned] < $round_swaps } {
      set best [best_flavour_swap $cells $steps $predicted $predicted_mean $predicted_excess $window_ps]
      if { $best eq "" } {
        break
      }
      set step [lindex [dict get $steps $best] 0]
      # Keep every sink it slows 8 ps under the latest arrival of the
      # round's start, so the balance never lengthens the insertion delay.
      # The margin is for the repairs after the balance, whose legalisation
      # moves registers and routes their clock nets again: on the same
      # build they took the latest register from 315.5 to 324.2 ps.
      set raises 0
      foreach index [dict get [dict get $cells $best] sinks] {
        if { [lindex $predicted $index] + $step > $latest - 8.0 } {
          set raises 1
          break
        }
      }
      if { $raises } {
        dict unset steps $best
        continue
      }
      foreach index [dict get [dict get $cells $best] sinks] {
        lset predicted $index [expr { [lindex $predicted $index] + $step }]
      }
      set predicted_mean [expr { $predicted_mean + $step * [llength [dict get [dict get $cells $best] sinks]] / $count }]
      set predicted_excess [window_excess $predicted $predicted_mean $window_ps]
      lappend planned $best
      dict unset steps $best
    }
    if { [llength $planned] == 0 } {
      break
    }
    # Apply them with the estimator not watching, then estimate again
    repair_design -slew_margin 17 -cap_margin 10
    foreach name $planned {
      [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $steps_all $name] 1]]
    }
    estimate_parasitics -global_routing
    set new_arrivals [register_arrivals $registers]
    lassign [arrival_spread $new_arrivals] new_mean new_early new_late
    set new_excess [window_excess $new_arrivals $new_mean $window_ps]
    if { $new_excess >= $excess - 0.1 } {
      repair_design -slew_margin 17 -cap_margin 10
      foreach name $planned {
        [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $steps_all $name] 2]]
      }
      estimate_parasitics -global_routing
      puts [format "Clock flavours: round %d (%d swaps) taken back: %.1f ps outside against %.1f ps" \
        $round [llength $planned] $new_excess $excess]
      break
    }
    foreach name $planned {
      puts [format "Clock flavours: round %d, %s %s to %s (%d registers)" $round $name \
        [lindex [dict get $steps_all $name] 2] [lindex [dict get $steps_all $name] 1] \
        [llength [dict get [dict get $cells $name] sinks]]]
    }
    incr total_swaps [llength $planned]
    set arrivals $new_arrivals
    lassign [list $new_mean $new_early $new_late $new_excess] mean early late excess
    puts [format "Clock flavours: round %d: mean %.1f ps, %.1f ps early to %.1f ps late, %.1f ps outside (%.1f ps predicted)" \
      $round $mean $early $late $excess $predicted_excess]
  }
  puts [format "Clock flavours: %d swaps; mean %.1f ps, %.1f ps early to %.1f ps late, %.1f ps outside %.1f ps" \
    $total_swaps $mean $early $late $excess $window_ps]
  return $total_swaps
}

# The candidate whose predicted step brings the total outside the window
# down most, or an empty string
# The total for the arrivals as they stand comes from sorted arrivals and
# their prefix sums; only the subtree's registers within 15 ps of the
# window's edges change it beyond that.
proc best_flavour_swap { cells steps arrivals mean excess window_ps } {
  set count [llength $arrivals]
  set sorted [lsort -real $arrivals]
  set prefix [list 0.0]
  set sum 0.0
  foreach value $sorted {
    set sum [expr { $sum + $value }]
    lappend prefix $sum
  }
  set near [dict create]
  for { set index 0 } { $index < $count } { incr index } {
    if { abs([lindex $arrivals $index] - $mean) > $window_ps - 15.0 } {
      dict set near $index 1
    }
  }
  set best ""
  set best_excess [expr { $excess - 0.5 }]
  dict for {name entry} $steps {
    set step [lindex $entry 0]
    set sinks [dict get [dict get $cells $name] sinks]
    set centre [expr { $mean + $step * [llength $sinks] / $count }]
    set total [sorted_excess $sorted $prefix $centre $window_ps]
    foreach index $sinks {
      if { ![dict exists $near $index] } {
        continue
      }
      set value [lindex $arrivals $index]
      set before [expr { abs($value - $centre) - $window_ps }]
      set after [expr { abs($value + $step - $centre) - $window_ps }]
      set total [expr { $total + max($after, 0.0) - max($before, 0.0) }]
    }
    if { $total < $best_excess } {
      set best $name
      set best_excess $total
    }
  }
  return $best
}

# Total distance in ps of sorted arrivals outside the window about a
# centre, from their prefix sums
proc sorted_excess { sorted prefix centre window_ps } {
  set count [llength $sorted]
  # Arrivals under centre - window: below is the count of them
  set below [expr { [lsearch -sorted -real -bisect $sorted [expr { $centre - $window_ps }]] + 1 }]
  set bound [expr { $centre - $window_ps }]
  if { $below > 0 && [lindex $sorted [expr { $below - 1 }]] == $bound } {
    incr below -1
  }
  set low [expr { $below * $bound - [lindex $prefix $below] }]
  # Arrivals over centre + window: from index above on
  set above [expr { [lsearch -sorted -real -bisect $sorted [expr { $centre + $window_ps }]] + 1 }]
  set high [expr { ([lindex $prefix end] - [lindex $prefix $above]) - ($count - $above) * ($centre + $window_ps) }]
  return [expr { max($low, 0.0) + max($high, 0.0) }]
}

# Total distance in ps of the arrivals outside the window about the mean
proc window_excess { arrivals mean window_ps } {
  set total 0.0
  foreach value $arrivals {
    set off [expr { abs($value - $mean) - $window_ps }]
    if { $off > 0 } {
      set total [expr { $total + $off }]
    }
  }
  return $total
}

# Repeat the slow clock wires
# The tree is built and balanced on wires estimated on M5, and a trunk that
# crosses the crowded middle of the logic column can still be routed on M3
# and M4 there. On adjacency_route_16's first global routes the net that
# wire8316, a BUFx16f that the tree builder's own net repair inserted, drives
# over 85 um from y = 168 to 253 um reached its far load 79 ps after the
# driver's output, and the registers behind it stood up to 117 ps after
# the mean. The flavour balance below then slowed half of the tree to bring
# the mean up to them, and the latest register read 355 ps. So before the
# balance, each clock net whose loads sit more than 35 ps of wire behind
# the driver has those loads fed from a new SLVT BUFx12 placed halfway to
# them, which cuts the wire in two and moves it onto the routes of a new
# net. Here that takes both loads of wire8316's net (79 and 40 ps). Below
# about 35 ps the new stage costs about what it saves: at 25 ps the step
# also repeated the root's wire to clkbuf_1_1_0_clk (25.6 ps), which lies
# on the path to the latest registers, and with 40 ps it left the near load
# of wire8316's net on its 40.0 ps wire, and the latest register stood
# 8 ps later after the balance.
# The edits are applied after a repair_design call, for the reason that
# balance_clock_flavours gives below.

# Output pin name of a clock cell, or an empty string
proc clock_cell_output { inst } {
  set master [[$inst getMaster] getName]
  if { [string match BUF* $master] } {
    return Y
  }
  if { [string match ICG* $master] } {
    return GCLK
  }
  return ""
}

# Return a location for a buffer, moved east of a macro that covers it
proc beside_macros { x y } {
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

# Feed the loads of each clock net that sit more than limit_ps of wire
# behind its driver from a new buffer halfway to them; returns the buffers
# added
proc repeat_slow_clock_wires { limit_ps master } {
  sta::worst_slack_cmd max
  set plans {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      continue
    }
    set output [clock_cell_output $driver]
    if { $output eq "" } {
      continue
    }
    set start [clock_arrival_ps [cell_timing_pin [$driver getName] $output] clk slow]
    if { $start eq "" } {
      continue
    }
    set late {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [cell_timing_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      set arrival [clock_arrival_ps $pin clk slow]
      if { $arrival eq "" } {
        continue
      }
      set wire [expr { $arrival - $start }]
      if { $wire > $limit_ps } {
        lappend late [list $iterm $pin $wire]
        set worst [expr { max($worst, $wire) }]
      }
    }
    if { [llength $late] > 0 } {
      lappend plans [list $net $driver $late $worst]
    }
  }
  set added 0
  set chip_block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $master]
  foreach plan $plans {
    lassign $plan net driver late worst
    lassign [$driver getLocation] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $late {
      lassign [[[lindex $entry 0] getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { int(($driver_x + $sum_x / [llength $late]) / 2) }]
    set y [expr { int(($driver_y + $sum_y / [llength $late]) / 2) }]
    incr added
    set number [incr ::clock_repeat_buffers]
    set repeater [odb::dbInst_create $chip_block $buffer_master clock_repeat_buf_$number]
    set output [odb::dbNet_create $chip_block clock_repeat_net_$number]
    $output setSigType CLOCK
    $repeater setLocation {*}[beside_macros $x $y]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    foreach entry $late {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts [format "Clock wire repeat: %s from %s, %d loads up to %.1f ps of wire, clock_repeat_buf_%d at (%.1f, %.1f)" \
      [$net getName] [$driver getName] [llength $late] $worst $number \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return $added
}

global_route -start_incremental
repair_design -slew_margin 17 -cap_margin 10
set clock_repeats [repeat_slow_clock_wires 35.0 BUFx12_ASAP7_75t_SL]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "Clock wire repeat: $clock_repeats buffers"
report_clock_arrivals slow

# Within 31 ps, for the routes' 6 ps against these estimates and the
# window's 44.4 ps, and for the skew target of 80 ps, which counts late
# latencies at SS: balanced within 34 ps, the registers stood 68 to 69 ps
# apart on these arrivals and 78.5 to 83.6 ps apart in late latency. A
# slow transition of at most 70 ps at the swapped
# cell's loads keeps the typical corner inside its 60 ps clock-pin limit.
# The rounds run inside an incremental global route, as the stage's own
# repair does, so that what their repair_design calls insert is routed;
# the stage's repair then follows on the balanced tree.
global_route -start_incremental
balance_clock_flavours 31.0 70.0 12 12
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_arrivals slow

# Slow the early SRAM clock pins by flavour
# The clock stage hangs each SRAM pin 35 ps ahead of the mean register on
# placement estimates, and the global routes move single pins by 10 ps or
# more against the registers. In a trial build of the present clock stage
# one pin stood 44 ps ahead of the mean after the balance above, 10 ps
# ahead of the earliest register, and the skew with the SRAM pins read
# 86.1 ps. The balance cannot pull such a pin in, since it only slows
# subtrees that hold registers outside its window. So each SRAM pin that
# is ahead of the earliest register has a buffer of its own chain slowed
# by one flavour, the one nearest the pin first, in rounds, as long as the
# predicted step leaves the pin at least 15 ps ahead of the mean. The swaps
# are applied the way the balance applies its own.

# Chain of buffers that feeds an SRAM clock pin, pin side first
proc sram_clock_chain { inst } {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" || ![string match sram_clock_buf_* [$driver getName]] } {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Slow SRAM chains in rounds; returns the swaps made
proc slow_early_sram_pins { margin_ps ahead_ps max_rounds } {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend srams [list [$inst getName] [cell_timing_pin [$inst getName] clk] [sram_clock_chain $inst]]
    }
  }
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if { ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      lappend registers $pin
    }
  }
  set swaps 0
  for { set round 1 } { $round <= $max_rounds } { incr round } {
    set arrivals [register_arrivals $registers]
    lassign [arrival_spread $arrivals] mean early late
    set floor [expr { $mean - $early + $margin_ps }]
    set ceiling [expr { $mean - $ahead_ps }]
    set planned {}
    foreach sram $srams {
      lassign $sram name pin chain
      set arrival [clock_arrival_ps $pin clk slow]
      puts [format "SRAM clock: round %d, %s at %.1f ps, earliest register %.1f ps, mean %.1f ps" \
        $round $name $arrival [expr { $mean - $early }] $mean]
      if { $arrival >= $floor } {
        continue
      }
      foreach buffer $chain {
        set master [[$buffer getMaster] getName]
        set slower [slower_flavour $master]
        if { $slower eq "" } {
          continue
        }
        set buffer_name [$buffer getName]
        set delay [expr { [clock_arrival_ps [cell_timing_pin $buffer_name Y] clk slow] \
          - [clock_arrival_ps [cell_timing_pin $buffer_name A] clk slow] }]
        set ratio [expr { [string match *_SL $master] ? 0.23 : 0.30 }]
        if { $arrival + $ratio * $delay > $ceiling } {
          continue
        }
        lappend planned [list $buffer $master $slower]
        puts [format "SRAM clock: round %d, %s %s to %s, about %.1f ps later" \
          $round $buffer_name $master $slower [expr { $ratio * $delay }]]
        break
      }
    }
    if { [llength $planned] == 0 } {
      break
    }
    repair_design -slew_margin 17 -cap_margin 10
    foreach swap $planned {
      lassign $swap buffer master slower
      $buffer swapMaster [[ord::get_db] findMaster $slower]
    }
    estimate_parasitics -global_routing
    incr swaps [llength $planned]
  }
  return $swaps
}

global_route -start_incremental
set sram_swaps [slow_early_sram_pins 1.0 15.0 6]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "SRAM clock: $sram_swaps swaps"

report_clock_arrivals slow
report_corner_slacks "After the clock flavour balance"

# Repair with margin before detailed routing, and split long nets by place
#
# adjacency_route_12 routed with the stage's repair margins (17% of the
# transition limit, no setup margin) from -23.2 ps at SS on the global
# routes; extracted after detailed routing it stood at -49.7 ps with 108
# pins over the transition limit, and the first repair round after routing
# then buffered long wires whose new nets are timed without wire (EST-0027)
# and lost 113.5 ps of setup (runs/nhr_adjacency_route.rst). The same stage
# with 35% and 30 ps here (trial adjacency_route_12_gr_margin, scratch)
# ended at +3.7 ps at SS, hold +14.8 ps SS / +1.6 ps FF, for 806 buffers,
# and left 14 pins over the limit; 9 of them were clock-gate scan-enable
# pins on one net (net7687) whose BUFx16f driver sits at y 279 um and whose
# loads reach down to the liveness gates at y 149 to 183 um, 130 um of
# wire, at 270 to 287 ps. repair_design left that net as it was, with
# scan_en free too (trial adjacency_route_12_se), so such nets are split
# here by place: each group of late loads gets a buffer at its centre, and
# repeaters at most 45 um apart lead to it from the driver (in a first try
# of this stage, a single buffer 109 um from that driver saw 361 ps at its
# input on the global routes). The stage's own repair then follows with
# its margins.

# Late input pins per net: a dict of net to input pins over the transition
# limit at any corner, from the checker's report
proc late_load_pins {} {
  set path [file join $::build_dir reports late_load_pins.rpt]
  report_check_types -max_slew -violators -digits 1 > $path
  set late [dict create]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    if { ![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [cell_timing_pin_quiet $name]
    if { $pin eq "" || [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [db_iterm_of $name]
    set net [$iterm getNet]
    if { ![dict exists $late $net] || [lsearch -exact [dict get $late $net] $iterm] < 0 } {
      dict lappend late $net $iterm
    }
  }
  close $stream
  return $late
}

proc cell_timing_pin_quiet { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return [expr { [llength $pin] ? $pin : "" }]
}

proc db_iterm_of { name } {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr { $slash - 1 }]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if { $inst eq "NULL" } {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if { $inst eq "NULL" } {
    utl::error FLW 730 "Long-net split: no instance for $name"
  }
  return [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
}

# Centre of an instance in um
proc inst_centre_um { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Split the nets whose input pins stay over the limit: returns the buffers
# Late loads are grouped along y (a group spans at most group_um and has
# at most 16 pins), each group is driven by a buffer at its centre, and a
# buffer whose input lies further than step_um from the driver gets a
# repeater step_um nearer the driver, until the last one is within reach.
proc split_long_nets { group_um step_um master } {
  set late [late_load_pins]
  set buffers 0
  dict for {net iterms} $late {
    set driver [net_driver $net]
    if { $driver eq "" } {
      puts "Long-net split: [$net getName] has no driving cell; left to repair_design"
      continue
    }
    lassign [inst_centre_um $driver] driver_x driver_y
    set rows {}
    foreach iterm $iterms {
      lassign [inst_centre_um [$iterm getInst]] x y
      lappend rows [list $y $x $iterm]
    }
    set rows [lsort -real -index 0 $rows]
    set groups {}
    set group {}
    foreach row $rows {
      if { [llength $group] > 0 && ([lindex $row 0] - [lindex $group 0 0] > $group_um || [llength $group] >= 16) } {
        lappend groups $group
        set group {}
      }
      lappend group $row
    }
    lappend groups $group
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach row $group {
        set sum_y [expr { $sum_y + [lindex $row 0] }]
        set sum_x [expr { $sum_x + [lindex $row 1] }]
        set iterm [lindex $row 2]
        lappend pins [cell_timing_pin_quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      incr buffers
      set name long_split_$buffers
      insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the name, so the new buffer is
      # found as the driver of the loads' new net
      set head [net_driver [[lindex $group 0 2] getNet]]
      if { $head eq "" || $head eq $driver } {
        utl::error FLW 731 "Long-net split: no new buffer on [$net getName]"
      }
      puts [format "Long-net split: %s from %s (%.1f, %.1f), %d late loads, %s at (%.1f, %.1f)" \
        [$net getName] [$driver getName] $driver_x $driver_y [llength $group] [$head getName] $x $y]
      # Repeaters toward the driver
      while { 1 } {
        set distance [expr { abs($x - $driver_x) + abs($y - $driver_y) }]
        if { $distance <= $step_um } {
          break
        }
        set fraction [expr { $step_um / $distance }]
        set x [expr { $x + ($driver_x - $x) * $fraction }]
        set y [expr { $y + ($driver_y - $y) * $fraction }]
        incr buffers
        set name long_split_$buffers
        set input_iterm [$head findITerm A]
        set input [cell_timing_pin_quiet "[$head getName]/A"]
        insert_buffer -buffer_cell $master -net [get_nets -of_objects $input] -load_pins [list $input] \
          -location [list $x $y] -buffer_name $name -net_name ${name}_net
        set repeater [net_driver [$input_iterm getNet]]
        if { $repeater eq "" || $repeater eq $driver } {
          utl::error FLW 732 "Long-net split: no repeater ahead of [$head getName]"
        }
        puts [format "Long-net split: repeater %s at (%.1f, %.1f) ahead of %s" [$repeater getName] $x $y [$head getName]]
        set head $repeater
      }
    }
  }
  return $buffers
}

# Transitions with margin, then the split of what repair_design leaves,
# then setup with margin on the split nets' routes
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_margin.rpt
estimate_parasitics -global_routing
report_corner_slacks "After transition repair with margin"
puts "After transition repair with margin: [sta::max_slew_violation_count] pins over the transition limit"

global_route -start_incremental
set split_buffers [split_long_nets 30.0 45.0 BUFx4f_ASAP7_75t_L]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_split.rpt
estimate_parasitics -global_routing
report_corner_slacks "After $split_buffers long-net split buffers"
puts "After the long-net split: [sta::max_slew_violation_count] pins over the transition limit"
report_check_types -max_slew -violators -digits 1

global_route -start_incremental
if { [sta::worst_slack -max] < 30 } {
  repair_timing -setup -setup_margin 30 -repair_tns 100
}
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_setup.rpt
estimate_parasitics -global_routing
report_corner_slacks "After setup repair with margin"
puts "After setup repair with margin: [sta::max_slew_violation_count] pins over the transition limit"

# Close transition, setup and hold before the stage's own repair
# The stage's repair after this addition ends with one incremental route,
# and nothing times its changes on their routes before detailed routing.
# In a trial build of the present clock stage it inserted ten buffers for
# nine transition misses that the setup repair above had left on its new
# routes, repaired setup to +1.1 ps and hold to +9.2 ps, and legalised the
# hold buffers. One of the new buffers (wire10033, a BUFx16f) then stood at
# the east edge of the column and drove one flip-flop 80 um away on its
# route, u_lane1.a4_liveness_word[12]/D at 252 ps of transition, and setup
# read -34.8 ps once routed. A second build from the same inputs met setup,
# because its routes differed. So the repairs run here in passes, each
# ended by its incremental route and timed on it, until a pass changes no
# cell or three have run, and the stage's repair then finds little to do.

# Cell count and masters, to tell whether a pass changed the block
proc cell_signature {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
  }
  return [lsort -stride 2 -index 0 $masters]
}

for { set pass 1 } { $pass <= 3 } { incr pass } {
  set before [cell_signature]
  global_route -start_incremental
  repair_design -slew_margin 35 -cap_margin 10
  if { [sta::worst_slack -max] < 5 } {
    repair_timing -setup -setup_margin 30 -repair_tns 100
  }
  if { [sta::worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin 10 -repair_tns 100
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_close_$pass.rpt
  estimate_parasitics -global_routing
  report_corner_slacks "After closing pass $pass"
  puts "After closing pass $pass: [sta::max_slew_violation_count] pins over the transition limit"
  if { [cell_signature] eq $before } {
    puts "Closing pass $pass changed no cell"
    break
  }
}
