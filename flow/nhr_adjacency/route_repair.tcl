# Adjacency: route the repair's changes with every signal net routed again
#
# On adjacency_route_6 the incremental route of the first repair round
# (637 new or resized cells, the wires of 1,640 nets beside them taken
# off) stood at 28,934 violations at 80% of its first pass, against 15,072
# for the whole first pass of the stage's own detailed route, and stopped
# with DRT-1231 on an unchanged scan-enable pin with no change within
# 2 um. Its retry with the wires of every net within 2 um of that pin taken
# off stood at 50,265 violations at 60% of its first pass and was stopped
# (runs/nhr_adjacency_route.rst). The detailed route of the whole block on
# its global routes converged. So here the changed nets get their guides
# from the incremental global route, every other signal net keeps the
# guides of the global routing stage, every signal wire comes off, and the
# block is routed again from those guides. Clock nets keep their wires,
# so that the tree's routed latencies stand.
#
# A round with few changes first routes incrementally, as eco_route.tcl's
# route_changes does: the wires of the changed cells' nets and of their row
# neighbours come off, and where a pin has no access point the wires of the
# nets on the cells within 2 um of it come off too before the next try. On
# adjacency_route_6 the incremental global route of the second round (63
# resized cells) ended with overflow (GRT-0116), and the detailed router
# then refused its guides (DRT-0352), so the global route is allowed to end
# congested and the detailed router clears what is left.
#
# On the second round of run route_adj_s5b the incremental route stopped in
# its second iteration with DRT-1231 on an unchanged scan-enable pin,
# u_liveness.g_word[6].word[3]/SE, once the router ripped up that pin's net.
# The same round rerun with the retry (scratch, three threads) stopped
# there again, took the wires off the 98 nets within 2 um of the pin, and
# its next route fell from 2,585 violations to 275 by its twelfth
# iteration and stayed there (runs/route_repair.rst). So the incremental
# route is capped at 16 iterations and judged by the violations it leaves.
# A round whose changes do not route cleanly that way routes every signal
# net again, capped at 40 iterations with what is left cleared as in the
# detailed routing stage (flow/nhr_adjacency/detail_route.tcl says why).
# An earlier version left the previous round's database standing for a
# later round instead; on adjacency_route_7 that kept the misses that
# the second round was to repair (setup -71.1 ps at SS through a first-round
# buffer that the second round resized, 68 pins over the transition limit),
# and sign-off reported them (adj_signoff_5).

proc route_all_signal_nets { report label } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  puts "$label: wires taken off [destroy_wires $nets] signal nets; clock nets keep theirs"
  detailed_route -output_drc $report -drc_report_iter_step 10 -droute_end_iter 40 -verbose 1
  # The router's report after a clearing is not the saved database's
  # state: adjacency_route_11's detailed route ended with 2 violations by
  # the router's own count and report, yet sign-off's routing check, which
  # runs the router's checker afresh on the saved database, passed it
  # with no marker (adjacency_route_11_routing, runs/nhr_adjacency_route.rst),
  # and the database has no shape of the net named in the first box. So a
  # count left here is reported, the database is saved, and sign-off's
  # routing check judges the final layout.
  set left [clear_route_and_gaps $report $label]
  if { $left > 0 } {
    utl::warn FLW 820 "$label: the whole route ended with $left violations in the router's report; sign-off's routing check judges the saved database."
  }
}

rename route_changes route_changes_beside

# Returns the incremental rounds taken, or 7 after the whole route
proc route_changes { changed report label } {
  if { [llength $changed] <= 100 } {
    file delete -force $report
    if { [catch { route_changes_beside $changed $report $label -allow_congestion -end_iter 16 } rounds] } {
      puts "$label: the incremental route stopped ($rounds)"
    } else {
      set left [route_violations $report]
      if { $left == 0 } {
        return $rounds
      }
      puts "$label: the incremental route ended with $left violations"
    }
    puts "$label: routing every signal net again"
  } else {
    global_route -end_incremental -allow_congestion
  }
  route_all_signal_nets $report $label
  return 7
}

# Clock balance by threshold flavour on the extracted routes
#
# The global-route stage balances the tree on the global routes' estimates
# (flow/nhr_adjacency/global_route.tcl), and routing moves the registers'
# arrivals again: adjacency_route_7's routed registers stood up to 53.4 ps
# from the mean at sign-off, against the 44.4 ps window. A flavour swap
# keeps the cell's footprint and every wire, so on the routed block it
# needs no new route and the extracted parasitics stay those of the routes.
# Each repair round therefore balances again on them, before it reads the
# constraints, so that the port budgets' reference register is chosen on
# the balanced tree as sign-off chooses it. The global-route stage's
# procedures serve, with repair_design and the parasitic estimate held
# back: they are there only so that swaps on estimated parasitics leave no
# marked nets, and here nothing is estimated. The window is 40 ps, for the
# few ps between the flow's extraction and sign-off's.

# Define the procedures of a script without running its other commands
proc source_procedures { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set command ""
  set count 0
  foreach line [split $text "\n"] {
    append command $line "\n"
    if { [info complete $command] } {
      if { [regexp {^\s*proc\s} $command] } {
        uplevel #0 $command
        incr count
      }
      set command ""
    }
  }
  if { $count == 0 || [string trim $command] ne "" } {
    utl::error FLW 817 "No procedures read from $path, or it ends inside a command."
  }
  return $count
}

# Balance the routed tree by flavour; returns the swaps made
# The clock is defined here without the constraints, which follow; the
# arrival procedures are those that the constraints read.
proc balance_routed_clock { window_ps slew_limit_ps max_rounds round_swaps } {
  source /opt/signoff/sdc.tcl
  create_clock -name clk -period 888.889 [get_ports clk]
  set_propagated_clock [get_clocks clk]
  report_clock_arrivals slow
  foreach command {repair_design estimate_parasitics} {
    rename $command held_$command
    proc $command { args } {}
  }
  set failed [catch { balance_clock_flavours $window_ps $slew_limit_ps $max_rounds $round_swaps } result]
  foreach command {repair_design estimate_parasitics} {
    rename $command {}
    rename held_$command $command
  }
  if { $failed } {
    utl::error FLW 818 "Routed clock balance: $result"
  }
  report_clock_arrivals slow
  return $result
}

# Estimated parasitics for the nets that a repair round makes: tried, not
# used
#
# With only the extracted parasitics read, the resizer has no estimate for
# the nets it makes or changes (EST-0027), so they are timed without wire.
# On adjacency_route_12 the first round's buffers looked 16 ps better than
# they were (trial adjacency_route_12_est: repair_design read -30.5 ps at
# SS afterwards with the extraction alone, -46.4 ps for the same 218
# buffers with placement estimates under the extraction, the slacks as
# read being equal both ways). Opening the block that way (placement
# estimates for every net after the balance, the extraction read over
# them) ran on adjacency_route_12, but on adjacency_route_13's routed block
# repair_timing stopped at its first move with GRT-0703 (no segment in the
# routing connects to a pin position), in the build and again in scratch,
# and without the estimates it did not. So the block is opened with the
# extraction alone, as before, and the first round's new nets are
# still timed without wire; the split below keeps their number small.
# The clearing of the detailed routing stage serves the whole routes here
# too (clear_route_and_gaps in detail_route.tcl beside this file)
source_procedures [file join [file dirname [file normalize [info script]]] detail_route.tcl]

if { $block eq "nhr_adjacency" } {
  # Found beside this file: the B0 ECO sources it with the B0 tree as
  # project root, where there is no flow folder
  source_procedures [file join [file dirname [file normalize [info script]]] global_route.tcl]
  rename open_timed_stage open_timed_stage_unbalanced
  proc open_timed_stage { database mode roles parasitics } {
    set ::clock_tree_built 1
    open_stage_parasitics $database $roles $parasitics
    balance_routed_clock 40.0 70.0 8 12
    read_stage_constraints $mode
    if { $mode eq "func" && [llength $roles] > 1 } {
      skew_routed_setup 10.0 36.0 70.0 10.0 48
    }
  }
}

# Split long nets after the first round's repair_design
#
# The long nets that the global-route stage splits by place come back
# after detailed routing: on adjacency_route_12's routed block the first
# round's repair_design (with estimates under the extraction, trial
# adjacency_route_12_est) left 43 pins over the transition limit, 40 of
# them clock-gate and table-register scan enables on nets that run along
# the liveness column (up to 359 ps), and the global-route stage's
# split_long_nets then brought them to none by the estimate, with 19
# buffers and no loss of slack. So here the repair stage's repair_design
# is followed by the same split. The B0 ECO sources this file too and
# keeps its own splitting (split_slew_nets in flow/scripts/b0_eco.tcl), so
# the wrapper is left out there.
if { $block eq "nhr_adjacency" && ![info exists ::env(ECO_START)] } {
  rename repair_design repair_design_unsplit
  proc repair_design { args } {
    repair_design_unsplit {*}$args
    set buffers [split_long_nets 30.0 45.0 BUFx4f_ASAP7_75t_L]
    puts "Route repair: $buffers long-net split buffers after repair_design"
    puts "Route repair: [sta::max_slew_violation_count] pins over the transition limit after the split"
  }
}

# Useful skew by flavour on the routed tree
#
# The port budgets count from the mean register clock arrival, so a
# capture register early in the tree loses setup on its port paths, and a
# clock gate, whose enable is checked at its own clock pin ahead of the
# registers it gates, loses more. On round 1's database of
# adjacency_route_13 (probe, scratch) the 48 liveness select registers
# stood at 341.8 to 344.1 ps at SS against a mean of 358.3 ps, their
# inputs from tbl_addr missed setup by up to 16.1 ps, and their clock
# gate's enable from tbl_req by 0.5 ps, with 32.5 ps of hold at FF at
# their data inputs, 84.9 ps of setup on the paths they launch and a
# single BUFx12 (delaybuf_1_clk) in front of the gate alone. A slower
# flavour on a clock cell above such an endpoint delays its capture clock
# and keeps every wire, as the balance above does, so here the worst setup
# endpoints' capture clock paths are slowed cell by cell, nearest the
# endpoint first. A swap stands only where setup TNS at the slow corner
# falls and its WNS does not, hold WNS at each corner stays at or above
# the lesser of its value before and hold_floor_ps, hold TNS summed over
# both corners does not grow (so that a first round, which starts with
# hold misses, gets no new ones from it), every register below the cell
# stays within window_ps of the mean at each corner, and its loads see at
# most slew_limit_ps; otherwise it is taken back. Subtrees of more than 5%
# of the registers are left to the balance. The swaps stop at target_ps
# of slack, after max_swaps, or when no swap on the worst 100 endpoints
# stands. Returns the swaps that stand. On that database (probe, before
# the hold TNS rule was added) 23 swaps, 12 in the select registers'
# subtree, one on delaybuf_1_clk in front of their gate and 10 in table
# register subtrees, took setup at SS from
# -16.1 ps to -1.3 ps (TNS -329.2 to -7.7 ps), with hold at +15.7 ps SS
# and +6.2 to +6.4 ps FF.
# An output port ends its path outside the block, with no capture clock pin
# here to slow.
proc capture_clock_pin { endpoint } {
  if { [$endpoint is_top_level_port] } {
    return ""
  }
  set inst [$endpoint instance]
  set inst_name [get_full_name $inst]
  set pin_name CLK
  if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
    set pin_name clk
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $inst_name]/$pin_name]
  return [expr { [llength $pin] ? $pin : "" }]
}

# Clock cells above a clock pin, nearest first
proc clock_ancestors { pin cells } {
  set ancestors {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![dict exists $cells [$driver getName]] } {
      break
    }
    set name [$driver getName]
    lappend ancestors $name
    set input [expr { [dict get $cells $name output] eq "Y" ? "A" : "CLK" }]
    set net [[$driver findITerm $input] getNet]
  }
  return $ancestors
}

proc skew_state {} {
  return [list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] \
    [expr { [sta::total_negative_slack -min -corner slow] + [sta::total_negative_slack -min -corner fast] }]]
}

# Whether every register below a cell is within the window of the mean
proc sinks_in_window { cell registers means window_ps } {
  foreach role {slow fast} {
    set mean [dict get $means $role]
    foreach index [dict get $cell sinks] {
      set arrival [clock_arrival_ps [lindex $registers $index] clk $role]
      if { $arrival eq "" || abs($arrival - $mean) > $window_ps } {
        return 0
      }
    }
  }
  return 1
}

proc skew_routed_setup { target_ps window_ps slew_limit_ps hold_floor_ps max_swaps } {
  set cells [clock_cells_and_sinks registers]
  set limit [expr { 0.05 * [llength $registers] }]
  set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
  lassign [skew_state] wns tns hold_slow hold_fast hold_tns
  puts [format "Routed skew: start, setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps SS, %.1f ps FF; mean %.1f ps SS, %.1f ps FF" \
    $wns $tns $hold_slow $hold_fast [dict get $means slow] [dict get $means fast]]
  set swaps 0
  set tried [dict create]
  while { $swaps < $max_swaps && $wns < $target_ps } {
    set stood 0
    # Path ends do not outlive a timing update: keep their pins
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100 -endpoint_path_count 1] {
      if { [get_property $path_end slack] < $target_ps } {
        lappend endpoints [get_property $path_end endpoint]
      }
    }
    foreach endpoint $endpoints {
      set clock_pin [capture_clock_pin $endpoint]
      if { $clock_pin eq "" } {
        continue
      }
      foreach name [clock_ancestors $clock_pin $cells] {
        set cell [dict get $cells $name]
        if { [llength [dict get $cell sinks]] > $limit } {
          break
        }
        set inst [[ord::get_db_block] findInst $name]
        set from [[$inst getMaster] getName]
        set to [slower_flavour $from]
        if { $to eq "" || [dict exists $tried $name,$to] } {
          continue
        }
        dict set tried $name,$to 1
        $inst swapMaster [[ord::get_db] findMaster $to]
        lassign [skew_state] new_wns new_tns new_hold_slow new_hold_fast new_hold_tns
        set keep [expr { $new_tns > $tns + 0.05 && $new_wns >= $wns - 0.05
          && $new_hold_slow >= min($hold_slow, $hold_floor_ps)
          && $new_hold_fast >= min($hold_fast, $hold_floor_ps)
          && $new_hold_tns >= $hold_tns - 0.05 }]
        if { $keep } {
          set keep [expr { [output_net_slew_ps $name [dict get $cell output]] <= $slew_limit_ps
            && [sinks_in_window $cell $registers $means $window_ps] }]
        }
        if { !$keep } {
          $inst swapMaster [[ord::get_db] findMaster $from]
          continue
        }
        incr swaps
        set stood 1
        puts [format "Routed skew: %s %s to %s (%d registers, endpoint %s): setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps SS, %.1f ps FF" \
          $name $from $to [llength [dict get $cell sinks]] [get_full_name $endpoint] \
          $new_wns $new_tns $new_hold_slow $new_hold_fast]
        lassign [list $new_wns $new_tns $new_hold_slow $new_hold_fast $new_hold_tns] wns tns hold_slow hold_fast hold_tns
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
  puts [format "Routed skew: %d swaps; setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps SS, %.1f ps FF" \
    $swaps $wns $tns $hold_slow $hold_fast]
  return $swaps
}
