# B0 hold and transition ECO

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
source $script_dir/b0_cells.tcl

# Add the block's own routing of repairs
# The B0 tree is the project root here, so the addition is found beside
# this script.
set additions [file join [file dirname $script_dir] $block route_repair.tcl]
if { [file exists $additions] } {
  puts "Sourcing $additions"
  source $additions
}

# Blocks in B0_HELD (flow/b0.mk) route every signal net again with the
# wires of the untouched nets near the transition limit kept
# (b0_held_route.tcl says why)
if { [info exists ::env(B0_HELD_ROUTE)] } {
  source $script_dir/b0_held_route.tcl
}
set ::clock_tree_built 1
set reports $build_dir/reports

# Read the routed A0 block with the B0 constraints
# The stage runs with the B0 tree as project root, so the constraints read
# here are the patched copies.
# Later rounds start from the previous round's routed result and time it
# on the flow's own extraction of it: a round's new nets have no
# parasitics until then, and one round left the level with 52 pins over
# the transition limit and 2 hold endpoints under it (b0_level_1). Each
# round's rerouting beside its changes moved the level's worst table read
# by about 20 ps (b0_level_2: +7.3 ps estimated after round 2, -16.8 ps
# routed), so there are three rounds, the second and third sizing only,
# except that they also split the nets whose drivers were already the
# largest of their family: b0_level_3 kept 13 pins over the limit, at up
# to 135 ps, behind OA211x2 and BUFx24 drivers, and with the split in the
# second round alone the third found two more such nets (b0_level_4).
set round 1
if { [info exists ::env(ECO_ROUND)] } {
  set round $::env(ECO_ROUND)
}
set suffix [expr { $round == 1 ? "" : "_round$round" }]
read_views {slow fast}
read_db $::env(ECO_START)
set_parasitics_model
set_dont_use $dont_use_cells

# Time on sign-off's parasitics of the A0 layout
# The nets that the ECO changes then have no parasitics and are timed
# without wires (EST-0027): placement estimates under the SPEF stop the
# resizer with EST-0104. The setup margins below cover the new wires.
foreach {role corner} {slow SS fast FF} {
  if { $round == 1 } {
    read_spef -corner $role $::env(ECO_PARASITICS)/$corner.spef
  } else {
    read_spef -corner $role $build_dir/5_3_route_repair.spef
  }
}

# Read the constraints once the parasitics are in, so that the port budgets
# count from the register nearest the mean arrival on them, as in sign-off
read_constraints $project_root/constraints/${block}_func.sdc
report_parasitic_annotation

# Report the A0 layout against the B0 limits
proc worst_transition {} {
  return [expr { [sta::max_slew_check_limit] - [sta::max_slew_check_slack] }]
}
report_corner_slacks "A0 with B0 constraints"
set transition_before [worst_transition]
set slew_misses_before [sta::max_slew_violation_count]
puts [format "A0 with B0 constraints: %d pins over the transition limit, worst %.1f ps" \
  $slew_misses_before $transition_before]
report_check_types -max_slew -violators -digits 1 > $reports/b0_eco_slew_before$suffix.rpt

# Return the kind of a path's start and end: sram, port or flop
proc pin_kind { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    return sram
  }
  return flop
}

proc path_kind { path_end } {
  return "[pin_kind [get_property $path_end startpoint]]-[pin_kind [$path_end pin]]"
}

# List the hold endpoints under the B0 margin
# Each is kept with its hold slack at FF, its setup slack at SS and its
# path's kind, so that the report stage can show what the ECO did there.
set hold_margin 5.0
set hold_ends [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
  -group_path_count 100000 -endpoint_path_count 1]

# Path ends of one search are freed by the next, so each is read first
set hold_rows {}
foreach path_end $hold_ends {
  lappend hold_rows [list [$path_end pin] [path_kind $path_end] [expr { [$path_end slack] * 1e12 }]]
}
set stream [open $reports/b0_eco_endpoints$suffix.tsv w]
puts $stream "endpoint\tkind\thold_ff_ps\tsetup_ss_ps"
foreach row $hold_rows {
  lassign $row pin kind hold
  set setup_end [find_timing_paths -path_delay max -corner slow -to $pin]
  set setup [expr { [llength $setup_end] ? [$setup_end slack] * 1e12 : 1e6 }]
  puts $stream [format "%s\t%s\t%.1f\t%.1f" [get_full_name $pin] $kind $hold $setup]
}
close $stream
puts "A0 with B0 constraints: [llength $hold_rows] hold endpoints under $hold_margin ps at FF"

# Record the cells before the ECO
remove_fillers
set before [record_cells]
set flops_before [llength [all_registers -edge_triggered]]

# Place of a pin for a split: its cell's origin for a standard cell,
# the pin's own centre for a block
proc split_place { iterm } {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    return [$inst getLocation]
  }
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split each net whose load pins stay over the transition limit
# A buffer halfway between the driver and the late loads takes those loads
# over. repair_design in its place buffered 89 of 100 nets that its own
# estimate of the new wires flagged, where 8 pins missed on the extracted
# parasitics, and took the level's ECO to 874 changed cells of the 4%
# allowed. Returns the number of buffers.
proc split_slew_nets {} {
  global round
  set late_loads [dict create]
  foreach name [slew_violator_pins] {
    set pin [timing_pin $name]
    if { [llength $pin] == 0 || [get_property $pin direction] ne "input" } {
      continue
    }
    dict lappend late_loads [[db_pin_of $pin] getNet] $pin
  }
  set buffers 0
  dict for {net load_pins} $late_loads {
    set driver [net_driver $net]
    if { $driver eq "" } {
      puts "Net split: [$net getName] has no driving cell"
      continue
    }
    # A partition or an SRAM drives or loads from a pin on its edge, far
    # from its origin: the top's B0 trial b0_top_2 put the buffers of
    # partition outputs midway from the partitions' corners, and their
    # inputs stood at up to 475 ps. Such a pin counts at its own place.
    set driver_pin ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver_pin $iterm
      }
    }
    lassign [split_place $driver_pin] x y
    set sum_x 0
    set sum_y 0
    foreach pin $load_pins {
      lassign [split_place [db_pin_of $pin]] load_x load_y
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set count [llength $load_pins]
    set middle_x [expr { ($x + $sum_x / $count) / 2 }]
    set middle_y [expr { ($y + $sum_y / $count) / 2 }]
    incr buffers
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]] \
      -buffer_name b0_split_r${round}_$buffers -net_name b0_split_net_r${round}_$buffers
    puts "Net split: [$net getName] from [$driver getName], $count late loads"
  }
  return $buffers
}

# Repair transitions in an incremental round
# Transitions are repaired to 108 ps, 10% under the limit, because the
# rerouted nets are extracted again at sign-off. Hold gets 5 ps of margin,
# because the rerouted neighbours of a change move hold by a few ps, and
# repair_timing keeps 10 ps of setup at each hold buffer. Setup repair does
# no gate cloning or buffer removal, so that the netlist keeps the A0 logic.
# Later rounds size drivers, and split a net only where its driver is
# already the largest, so that nearly every net keeps the parasitics
# extracted from the previous round's result (upsize_slew_drivers in
# eco_route.tcl).
# Blocks with ECO_UPSIZE_FIRST repair in the first round as in the later
# ones. On the adjacency, with 1,342 pins over the limit on 415 nets,
# repair_design inserted 1,199 buffers in 880 nets and the ECO changed 6.6%
# of the instances; after 495 drivers were sized, it still inserted 867
# buffers in 680 nets at its 10% margin on its own wire estimates, where
# the extracted parasitics left 108 pins over the limit (probes on
# adjacency_route_14's final database). On the level, repair_design's 582
# buffers read +5.6 ps of setup at SS, since their new nets have no
# parasitics, and -58.6 ps once routed and extracted: two buffers behind a
# table register and two long-wire buffers on one path to an SRAM write
# data pin (b0_level_13, on level_route_10). On the same database, sizing
# 141 drivers and splitting 56 nets read -2.4 ps on placement estimates
# where repair_design's result read -19.2 ps (probes, not committed).
global_route -start_incremental
if { $round == 1 && ![info exists ::env(ECO_UPSIZE_FIRST)] } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
} else {
  puts "B0 ECO round $round: [upsize_slew_drivers] drivers upsized for transition"
  puts "B0 ECO round $round: [split_slew_nets] nets split for transition"
}
report_corner_slacks "After transition repair"

# Repair hold with the delay cells freed
# One delay cell gives a short path the delay of two or three buffers, and
# the ECO budget counts every instance. The platform bars them with *xp*,
# and they are barred again afterwards, because repair_design took HB1 cells
# as long-wire buffers and left their nets at 400 ps. A hold repair that
# would take more than 4% of the instances stops with an error, and the run
# then goes on, so that the count shows.
set delay_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
unset_dont_use $delay_cells
if { [catch { repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -repair_tns 100 \
  -max_buffer_percent 4 -verbose } message] } {
  puts "Hold repair stopped: $message"
}
report_corner_slacks "After hold repair"

# Return the first load pin after the start of each hold path under a margin
proc short_branches { margin_ps } {
  set loads {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $margin_ps \
    -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set after 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if { $after && [get_property $pin direction] eq "input" } {
        lappend loads [get_full_name $pin]
        break
      }
      if { $pin eq $start } {
        set after 1
      }
    }
  }
  return [lsort -unique $loads]
}

# Delay the short branch of each hold miss that repair_timing left
# repair_timing buffers the endpoint's input, which the setup path shares
# where a register has a load enable (tbl_req through the enable logic to D
# against tbl_wdata straight to it). Here the delay cell goes on the first
# load pin of the short path alone, the smallest delay cell that meets hold,
# and it stays only where setup keeps 10 ps through that pin.
set branch_index 0
set branch_cells 0
foreach load_name [short_branches $hold_margin] {
  set pin [get_pins $load_name]
  set hold_end [find_timing_paths -path_delay min -corner fast -through $pin]
  if { [$hold_end slack] >= $hold_margin * 1e-12 } {
    continue
  }
  incr branch_index
  set inst ""
  foreach size {1 2 3 4} {
    set master HB${size}xp67_ASAP7_75t_R
    if { $inst eq "" } {
      set inst [insert_delay_cell $pin $master $branch_index]
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    set hold_end [find_timing_paths -path_delay min -corner fast -through $pin]
    if { [$hold_end slack] >= $hold_margin * 1e-12 } {
      break
    }
  }
  set setup_end [find_timing_paths -path_delay max -corner slow -through $pin]
  if { [llength $setup_end] && [$setup_end slack] < 10e-12 } {
    remove_delay_cell $pin $inst
    puts "Short branch: $load_name keeps its miss, setup would fall to [format %.1f [expr { [$setup_end slack] * 1e12 }]] ps"
  } else {
    incr branch_cells
  }
}
set_dont_use $delay_cells
puts "Short branch: $branch_cells delay cells placed"
report_corner_slacks "After short-branch delays"

# Repair setup where it fell under 5 ps
if { [sta::worst_slack -max -corner slow] < 5 } {
  if { $round == 1 } {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -verbose
  } else {
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal \
      -skip_buffering -verbose
  }
  report_corner_slacks "After setup repair"
}
puts [format "After repair: %d pins over the transition limit, worst %.1f ps" \
  [sta::max_slew_violation_count] [worst_transition]]

# Count the changes
set changed [changed_cells $before]
set added 0
set resized 0
foreach inst $changed {
  if { [dict exists $before [$inst getName]] } {
    incr resized
  } else {
    incr added
  }
}
set flops_after [llength [all_registers -edge_triggered]]
puts "ECO: $added cells added, $resized resized, flip-flops $flops_before before and $flops_after after"
if { $flops_after != $flops_before } {
  utl::error FLW 811 "The ECO changed the number of flip-flops from $flops_before to $flops_after."
}

# Legalize and route the changes
legalize_changes $changed
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lsearch -exact $changed $inst] < 0 \
    && [lrange [dict get $before $name] 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]] } {
    incr moved
  }
}
puts "ECO: $moved unchanged cells moved in legalization"
set rounds [route_changes $changed $reports/b0_eco_drc$suffix.rpt "B0 ECO round $round"]
puts "ECO: routed in $rounds rounds"
if { ![design_is_routed] } {
  utl::error FLW 812 "Nets are unrouted after the ECO."
}

# Record the changed cells for the report stage
set stream [open $reports/b0_eco_cells.txt [expr { $round == 1 ? "w" : "a" }]]
foreach inst $changed {
  set name [$inst getName]
  puts $stream "$name\t[expr { [dict exists $before $name] ? "resized" : "added" }]\t[[$inst getMaster] getName]"
}
close $stream

# Connect the supplies of new cells
global_connect

save_stage 5_3_route_repair.odb
