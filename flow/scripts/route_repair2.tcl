# Second repair round on the routed block, as a stage of its own
#
# The adjacency and the top run their second round here; the level keeps
# both rounds in its repair stage (route_repair.tcl). On adjacency_route_13
# the second round as route_repair.tcl runs it resized 11 cells and moved 5
# in legalization, and its incremental route stopped twice with DRT-1231 on
# unchanged pins of neighbouring nets that it had taken off (a lane
# register's scan enable, a liveness word's data input), then stood at 614
# violations; the fallback was to route every signal net again, about 75
# minutes. This round keeps its route to the nets of the cells it changes,
# or to none:
#
# - The adjacency's additions open the block with the routed tree
#   balanced and the worst capture clocks slowed by flavour (useful skew,
#   skew_routed_setup in flow/nhr_adjacency/route_repair.tcl).
# - Setup is then repaired by threshold flavour on the data paths. The L,
#   R and SL views of an ASAP7 cell have the same outline and pin shapes
#   (their LEF macros differ only in the implant layers), so a swap needs
#   no legalization and, made by the database alone outside any
#   incremental global route, keeps every wire (swap_setup_flavours
#   below). The resizer's own flavour swaps (repair_timing -sequence
#   vt_swap) need an incremental global route, which takes the wires off
#   the swapped cells' nets when it ends (a probe on round 1's database of
#   adjacency_route_13: 7 swaps left 15 nets without wires).
# - Drivers of pins over the transition limit get a faster flavour too,
#   where setup and hold allow it (swap_slew_flavours below).
# - Where flavour leaves setup at 1 ps or more, no pin over the transition
#   limit and no hold miss, the round ends there with every wire standing.
#   Otherwise, inside an incremental global route, drivers of pins over the
#   transition limit are upsized, cells are resized where setup is under
#   1 ps (no buffers, no pin swaps), and hold is repaired if missed. Only
#   the cells with another footprint are legalized, with every other cell
#   locked.
# - Where the block's additions provide the whole route
#   (route_all_signal_nets; the adjacency and the top), every signal net is
#   routed again from its guides at once, since no incremental route of
#   the adjacency has converged (adjacency_route_14, below and in
#   runs/nhr_adjacency_route.rst). Otherwise only the changed cells' own
#   signal nets lose their wires, and the
#   detailed router takes up to three incremental tries at them, each
#   capped at 16 iterations; a try that stops on pins without access point
#   (DRT-1231) takes the wires off those pins' nets before the next
#   (route_named_retries below). On adjacency_route_13 the incremental
#   route stopped so on two unchanged pins, u_lane0.table_rdata[107] SE
#   and u_liveness.g_word[5].word[20] D, in every try, and the retries of
#   route_with_access_retries (the wires of every net within 2 um of the
#   pin taken off) stood at 1,133 violations after three tries and 25
#   minutes. A try that ends with violations has them cleared first, and
#   goes on to the whole route only if some remain.
# - Supply violations that the previous route left are not kept out
#   here: held over a whole route, keep-outs of the pad gaps around them
#   stalled it at 239 violations (adjacency_route_13, runs/nhr_adjacency_route.rst).
#   The clearing after a route takes them up (clear_route_and_gaps in
#   flow/nhr_adjacency/detail_route.tcl).
#
# Where that route stops or leaves violations, every signal net is routed
# again from its guides if the block's additions provide it
# (route_all_signal_nets, flow/nhr_adjacency/route_repair.tcl); otherwise the
# stage fails.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
source_block_additions route_repair

# The nets that the clearing routes again, found by the router's names
# route_violation_list (eco_route.tcl) reads each report line as a Tcl
# list, which drops the escapes of a bus index, and signal_nets_named then
# finds no net: adjacency_route_14's first repair round ended with a
# violation on u_lane1.bank1_rdata\[48\] against an SRAM's obstruction and
# cleared it with the wires of no net taken off. It also leaves clock
# nets out, and the same round's other violation was a clock net's wire
# 3 nm from a VDD pad. Here a name is tried with its bus indices escaped
# too, and clock nets are routed again with the signal nets: only a
# violating clock net's wires come off, and the final stage extracts the
# routes again.
proc signal_nets_named { names } {
  set nets {}
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    if { $net ne "NULL" && [lsearch -exact {SIGNAL CLOCK} [$net getSigType]] >= 0 && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

open_timed_stage 5_3_route_repair.odb func {slow fast} $build_dir/5_3_route_repair.spef
file delete -force $build_dir/reports/route_repair_drc_2.rpt
report_corner_slacks "Routed, repair round 2"
set slew_misses [sta::max_slew_violation_count]
puts "Routed: $slew_misses pins over the transition limit"

# Return a master's name without its threshold flavour
proc footprint_name { name } {
  regsub {_ASAP7_75t_(R|L|SL)$} $name {} base
  return $base
}

# Return the changed cells that need new wires: new cells, and cells whose
# master differs from the record in more than its flavour
proc refit_cells { record } {
  set refit {}
  foreach inst [changed_cells $record] {
    set name [$inst getName]
    if { ![dict exists $record $name]
         || [footprint_name [lindex [dict get $record $name] 0]] ne [footprint_name [[$inst getMaster] getName]] } {
      lappend refit $inst
    }
  }
  return $refit
}

# Faster flavour of a data cell's master, or an empty string
proc faster_flavour { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L)$} $master_name -> stem tag] } {
    return [expr { $tag eq "R" ? "${stem}L" : "${stem}SL" }]
  }
  return ""
}

proc flavour_state {} {
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

# Setup by flavour on the data paths, with every wire kept
#
# The resizer's own flavour swaps work only inside an incremental global
# route, which takes the wires off the swapped cells' nets when it ends
# (without it, repair_timing -sequence vt_swap stops with a segmentation
# fault in the global router's callback; probe on adjacency_route_13's
# round-1 database). A swap by the database alone keeps them, as the
# routed clock balance does. So the worst setup endpoints' data paths are
# sped up cell by cell, nearest the endpoint first: a swap stands only
# where setup TNS at the slow corner falls (or, once it is zero, the
# endpoint's own slack rises: on adjacency_route_14 the second round began
# at +0.1 ps with TNS zero, and no swap stood by TNS alone) and its WNS does not, and hold
# WNS at each corner stays at or above the lesser of its value before and
# hold_floor_ps; otherwise it is taken back. Clock gates and macros are
# left alone. The swaps stop at target_ps of slack, after max_swaps, or
# when no swap on the worst 100 endpoints stands. Returns the swaps that
# stand.
proc swap_setup_flavours { target_ps hold_floor_ps max_swaps } {
  lassign [flavour_state] wns tns hold_slow hold_fast
  set swaps 0
  set tried [dict create]
  while { $swaps < $max_swaps && $wns < $target_ps } {
    # Path ends do not outlive a timing update: keep each path's cells
    set paths {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
      if { [get_property $path_end slack] >= $target_ps } {
        break
      }
      set endpoint_pin [get_property $path_end endpoint]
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
      lappend paths [list [get_full_name $endpoint_pin] $insts $endpoint_pin]
    }
    set stood 0
    foreach path $paths {
      lassign $path endpoint insts endpoint_pin
      foreach inst $insts {
        set from [[$inst getMaster] getName]
        if { [[$inst getMaster] isBlock] || [string match ICG* $from] } {
          continue
        }
        set to [faster_flavour $from]
        set name [$inst getName]
        if { $to eq "" || [dict exists $tried $name,$to] } {
          continue
        }
        dict set tried $name,$to 1
        set own [get_property $endpoint_pin slack_max]
        $inst swapMaster [[ord::get_db] findMaster $to]
        lassign [flavour_state] new_wns new_tns new_hold_slow new_hold_fast
        set new_own [get_property $endpoint_pin slack_max]
        if { !(($new_tns > $tns + 0.05 || ($tns == 0.0 && $new_own > $own + 0.05))
               && $new_tns >= $tns && $new_wns >= $wns - 0.05
               && $new_hold_slow >= min($hold_slow, $hold_floor_ps)
               && $new_hold_fast >= min($hold_fast, $hold_floor_ps)) } {
          $inst swapMaster [[ord::get_db] findMaster $from]
          continue
        }
        incr swaps
        set stood 1
        puts [format "Route repair round 2: %s %s to %s (endpoint %s): setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps SS, %.1f ps FF" \
          $name $from $to $endpoint $new_wns $new_tns $new_hold_slow $new_hold_fast]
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
  puts [format "Route repair round 2: %d flavour swaps on data paths; setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps SS, %.1f ps FF" \
    $swaps $wns $tns $hold_slow $hold_fast]
  return $swaps
}

# The incremental detailed route with retries on pins without access
#
# The router can stop with DRT-1231 on unchanged pins when it rips up
# their nets in its first pass: on adjacency_route_13's round-1 database,
# every incremental try stopped so on u_lane0.table_rdata[107]/SE and
# u_liveness.g_word[5].word[20]/D, at 90% of the first pass. Taking the
# wires off those pins' own nets as well and routing again is the cure
# that the sign-off tool's notes give for such stops (an ECO's routes on a
# routed block); taking off every net within 2 um of the pin instead (the
# retry in eco_route.tcl) stalled here at 1,133 violations. Returns the
# router violations left, or -1 if the last try stopped.
proc route_named_retries { report tries } {
  for { set try 1 } { $try <= $tries } { incr try } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -droute_end_iter 16 -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      set left [route_violations $report]
      puts "Route repair round 2: $left router violations after incremental try $try"
      return $left
    }
    set nets {}
    foreach {all pin_inst pin_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $route_log] {
      set inst [[ord::get_db_block] findInst $pin_inst]
      if { $inst eq "NULL" } {
        set inst [[ord::get_db_block] findInst [string map {\\ {}} $pin_inst]]
      }
      if { $inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL" && [[$inst findITerm $pin_name] getNet] ne "NULL" } {
        lappend nets [[$inst findITerm $pin_name] getNet]
      }
    }
    puts "Route repair round 2: incremental try $try stopped ($message); [llength $nets] nets of pins without access point"
    if { [llength $nets] == 0 } {
      return -1
    }
    puts "Route repair round 2: wires taken off [destroy_wires $nets] nets"
  }
  return -1
}

# Transition by flavour at the drivers, with every wire kept
# A faster flavour drives harder in the same footprint. Each driver of a
# pin over the transition limit is swapped a step faster, for up to two
# passes, and the swap stands where setup WNS at the slow corner does not
# fall and hold WNS at each corner stays at or above the lesser of its
# value before and hold_floor_ps. Returns the swaps that stand.
proc swap_slew_flavours { hold_floor_ps } {
  set swaps 0
  for { set pass 0 } { $pass < 2 } { incr pass } {
    lassign [flavour_state] wns tns hold_slow hold_fast
    set drivers {}
    foreach name [slew_violator_pins] {
      set pin [timing_pin $name]
      if { [llength $pin] == 0 } {
        continue
      }
      set driver [net_driver [[db_pin_of $pin] getNet]]
      if { $driver eq "" || [[$driver getMaster] isBlock] || [lsearch -exact $drivers $driver] >= 0 } {
        continue
      }
      lappend drivers $driver
    }
    set changed 0
    foreach driver $drivers {
      set from [[$driver getMaster] getName]
      set to [faster_flavour $from]
      if { $to eq "" || [string match ICG* $from] } {
        continue
      }
      $driver swapMaster [[ord::get_db] findMaster $to]
      lassign [flavour_state] new_wns new_tns new_hold_slow new_hold_fast
      if { !($new_wns >= $wns - 0.05
             && $new_hold_slow >= min($hold_slow, $hold_floor_ps)
             && $new_hold_fast >= min($hold_fast, $hold_floor_ps)) } {
        $driver swapMaster [[ord::get_db] findMaster $from]
        continue
      }
      puts "Route repair round 2: transition, [$driver getName] $from to $to"
      lassign [list $new_wns $new_tns $new_hold_slow $new_hold_fast] wns tns hold_slow hold_fast
      incr changed
    }
    incr swaps $changed
    if { $changed == 0 } {
      break
    }
  }
  return $swaps
}

swap_setup_flavours 10.0 10.0 64
if { $slew_misses > 0 } {
  puts "Route repair round 2: [swap_slew_flavours 10.0] flavour swaps for transition"
  set slew_misses [sta::max_slew_violation_count]
  puts "Route repair round 2: $slew_misses pins over the transition limit after them"
}
report_corner_slacks "Route repair round 2, flavour swaps"

# What flavour leaves is sized, inside an incremental global route, whose
# changed nets are routed again; where it leaves setup at 1 ps or more,
# no transition miss and no hold miss, every wire stands
if { $slew_misses == 0 && [sta::worst_slack -max] >= 1.0 && [sta::worst_slack -min] >= 0.0 } {
  puts "Route repair round 2: no cell resized; every wire stands"
} else {
  set record [record_cells]
  global_route -start_incremental
  if { $slew_misses > 0 } {
    puts "Route repair round 2: [upsize_slew_drivers] drivers upsized for transition"
  }
  if { [sta::worst_slack -max] < 1.0 } {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering \
      -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  }
  if { [sta::worst_slack -min] < 0 } {
    repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 10
  }
  report_corner_slacks "Route repair round 2, repaired"
  puts "Route repair round 2: [sta::max_slew_violation_count] pins over the transition limit"

  set changed [changed_cells $record]
  set refit [refit_cells $record]
  puts "Route repair round 2: [llength $changed] new or resized cells, [llength $refit] of them with another footprint"

  set nets {}
  if { [llength $refit] > 0 } {
    legalize_changes $refit
    report_moved_cells $record "Route repair round 2"
  }
  foreach inst $changed {
    lappend nets {*}[instance_nets $inst]
  }

  set report $build_dir/reports/route_repair_drc_2.rpt
  file delete -force $report
  if { [llength $nets] > 0 && [info procs route_all_signal_nets] ne "" } {
    # On adjacency_route_14 the incremental route of the 6 nets of 3
    # upsized long-wire buffers stopped on DRT-1231 at
    # u_liveness.g_word[5].word[20] D, routed after the retry, and stood at
    # 126 violations from its 12th to its 16th iteration, 118 of them on
    # those 3 nets, along the liveness column's supply stacks at x 32 to
    # 36 um, y 200 to 215 um; its clearing began at 1,520. Every
    # incremental route of this block has ended so, so a block that
    # provides the whole route takes it at once.
    global_route -end_incremental -allow_congestion
    puts "Route repair round 2: routing every signal net again"
    route_all_signal_nets $report "Route repair round 2"
  } elseif { [llength $nets] > 0 } {
    puts "Route repair round 2: wires taken off [destroy_wires $nets] nets"
    global_route -end_incremental -allow_congestion
    set left [route_named_retries $report 3]
    if { $left > 0 } {
      if { [info procs clear_route_and_gaps] eq "" } {
        utl::error FLW 825 "Route repair round 2: the block's additions give no clearing (clear_route_and_gaps)."
      }
      set left [clear_route_and_gaps $report "Route repair round 2"]
    }
    if { $left != 0 } {
      if { [info procs route_all_signal_nets] eq "" } {
        utl::error FLW 822 "Route repair round 2: the incremental route did not end clean."
      }
      puts "Route repair round 2: routing every signal net again"
      route_all_signal_nets $report "Route repair round 2"
    }
  } else {
    global_route -end_incremental -allow_congestion
    puts "Route repair round 2: no wire to change"
  }
}

# The router's report of the last route: this round's, or a copy of round
# 1's where this round routed nothing (or the detailed routing stage's,
# where round 1 routed nothing either), whose violations are then cleared
# as after any route, with the net names found as above. Round 1's
# clearing found no net on adjacency_route_14 (the escapes, a clock net).
# A report older than the database it follows is another build's.
set report $build_dir/reports/route_repair_drc_2.rpt
if { ![file exists $report] } {
  set first $build_dir/reports/route_repair_drc_1.rpt
  if { ![file exists $first] || [file mtime $first] < [file mtime $build_dir/5_2_route.odb] } {
    set first $build_dir/reports/route_drc.rpt
    if { ![file exists $first] || [file mtime $first] < [file mtime $build_dir/5_1_grt.odb] } {
      utl::error FLW 828 "Route repair round 2: no router report of this build's last route."
    }
  }
  file copy -force $first $report
  set left [llength [route_violation_list $report]]
  puts "Route repair round 2: $left router violations in [file tail $first]"
  if { $left > 0 && [info procs clear_route_and_gaps] ne "" } {
    set left [clear_route_and_gaps $report "Route repair round 2"]
  }
}
set left [llength [route_violation_list $report]]
puts "Route repair round 2: $left router violations left in the last route's report"

if { ![design_is_routed] } {
  utl::error FLW 823 "Nets are unrouted after the second repair round."
}

global_connect
save_stage 5_3_route_repair2.odb
