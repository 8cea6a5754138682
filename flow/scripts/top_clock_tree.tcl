# Top clock tree

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
set roles {slow typical fast}
open_stage 3_3_place.odb func $roles
set chip_block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

# Return the internal clock latency {min max} in ps of a partition's view
proc view_clock_latency { partition role } {
  global build_dir
  set path [file dirname $build_dir]/$partition/${partition}_$role.lib
  set stream [open $path]
  set text [read $stream]
  close $stream
  set latency {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $side]
    if { ![regexp $pattern $text -> value] } {
      set value 0.0
    }
    lappend latency $value
  }
  return $latency
}

# Read the partitions' internal latencies
# A view written before its partition's tree was built has no latency (a
# min_clock_tree_path of zero), which would clock the partition far ahead
# of the top, so the stage stops on it.
set partition_insts {}
foreach inst [$chip_block getInsts] {
  if { [[$inst getMaster] getName] in $partitions } {
    lappend partition_insts $inst
  }
}
set latency_notes {}
foreach role $roles {
  foreach partition $partitions {
    set latency [view_clock_latency $partition $role]
    if { [lindex $latency 0] <= 0.0 || [lindex $latency 1] <= 0.0 } {
      utl::error FLW 202 "${partition}_$role.lib has no clock latency; write the views of the routed partition."
    }
    set view_latency($partition,$role) $latency
  }
}

# Return the mean of a partition's internal latency at one corner in ps
proc partition_latency { inst role } {
  global view_latency
  set latency $view_latency([[$inst getMaster] getName],$role)
  return [expr { ([lindex $latency 0] + [lindex $latency 1]) / 2.0 }]
}

# Return the late arrival of a clock at a pin in ps at one corner
proc clock_late_ps { pin clock role } {
  set late ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key name corner
    if { $name eq $clock && $corner eq $role } {
      set late [expr { $time * 1e12 }]
    }
  }
  return $late
}

# Return the arrival at a partition's registers in ps at one corner
proc partition_arrival_ps { inst role } {
  sta::worst_slack_cmd max
  set pin [clock_arrival_ps [get_pins [$inst getName]/clk] clk $role]
  return [expr { $pin + [partition_latency $inst $role] }]
}

# Return the top's register clock pins of a clock
# These are the sinks that sign-off averages: partitions and clock gates
# are left out.
proc top_register_pins { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  return [dict keys $pins]
}

# Put delay stages of BUFx12 in front of an instance's input
# Returns the stage instances, first to last.
proc add_delay_stages { iterm count prefix } {
  global chip_block buffer_master
  set location [[$iterm getInst] getLocation]
  set net [$iterm getNet]
  $iterm disconnect
  set stages {}
  for { set index 0 } { $index < $count } { incr index } {
    set number [incr ::delay_stage_count]
    set buffer [odb::dbInst_create $chip_block $buffer_master ${prefix}_$number]
    set output [odb::dbNet_create $chip_block ${prefix}_net_$number]
    $output setSigType CLOCK
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    lappend stages $buffer
  }
  $iterm connect $net
  return $stages
}
set ::delay_stage_count 0

# Return {clock mean} of the slow arrivals at a list of pins in ps
proc branch_mean { pins } {
  sta::worst_slack_cmd max
  foreach clock {clk apb_pclk} {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival_ps $pin $clock slow]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    if { [llength $arrivals] > 0 } {
      return [list $clock [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]]
    }
  }
  return {}
}

# Repair clock transition
# Sign-off limits the transition at clock pins to 60 ps at the typical
# corner. Each clock net whose worst sink sees more than the limit at the
# slow corner is repaired: a clock gate is upsized to ICGx4, and a buffer's
# sinks are cut into runs of at most 40 um, each fed by a new BUFx12. Returns the
# number of changes. A net is repaired once, and a new buffer's own net is
# left alone: repairing again stacked six buffers in front of the reset
# pipeline's registers and clocked them 150 ps late.
proc repair_clock_slew { limit_ps } {
  global chip_block buffer_master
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
      lappend sinks $iterm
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
    # Cut the sinks into runs of at most 40 um along their longer spread
    lassign [$driver getLocation] dx dy
    set points {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      lappend points [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] \
        [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set runs {}
    set run {}
    set run_start 0
    foreach point [lsort -integer -index $axis $points] {
      set position [lindex $point $axis]
      if { [llength $run] > 0 && $position - $run_start > 40000 } {
        lappend runs $run
        set run {}
      }
      if { [llength $run] == 0 } {
        set run_start $position
      }
      lappend run $point
    }
    lappend runs $run

    # Feed each run from a BUFx12 at its centre
    # Every sink of the net then has one stage more, so the net's subtrees
    # stay balanced. A lone sink further than 40 um gets its buffer halfway.
    foreach run $runs {
      set cx [expr { int([tcl::mathop::+ {*}[lmap point $run { lindex $point 1 }]] / [llength $run]) }]
      set cy [expr { int([tcl::mathop::+ {*}[lmap point $run { lindex $point 2 }]] / [llength $run]) }]
      if { [llength $run] == 1 && abs($cx - $dx) + abs($cy - $dy) > 40000 } {
        set cx [expr { ($cx + $dx) / 2 }]
        set cy [expr { ($cy + $dy) / 2 }]
      }
      set index [incr ::clock_slew_repeaters]
      set repeater [odb::dbInst_create $chip_block $buffer_master clock_slew_buf_$index]
      set output [odb::dbNet_create $chip_block clock_slew_net_$index]
      $output setSigType CLOCK
      $repeater setLocation $cx $cy
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      foreach point $run {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $output
      }
    }
    puts [format "Clock slew: %s %.1f ps, %d sinks in %d runs, each fed by a new buffer" \
      [$net getName] $worst [llength $sinks] [llength $runs]]
    incr changes
  }
  if { $changes > 0 } {
    detailed_placement
    estimate_parasitics -placement
  }
  return $changes
}
set ::clock_slew_repeaters 0
set ::clock_slew_repaired {}

# Legalize new clock cells and time them
proc legalize_tree {} {
  detailed_placement
  estimate_parasitics -placement
}

# Take the partitions off the clock net
# The tree builder would put the partitions on a macro tree balanced to
# the top's registers. They get feeds of their own instead.
foreach inst $partition_insts {
  [$inst findITerm clk] disconnect
}

# Group the top's clock sinks by region
# Registers and clock gates on the clock net fall into the west region
# (ingress), the east region (egress) and three thirds of the north strip,
# which also take the few sinks in the channels. With the north strip as
# one group, its registers at the far ends were clocked up to 93 ps apart.
set west_edge [tcl::mathfunc::min {*}[lmap inst $partition_insts { expr { [[$inst getBBox] xMin] } }]]
set east_edge [tcl::mathfunc::max {*}[lmap inst $partition_insts { expr { [[$inst getBBox] xMax] } }]]
set port_net [[$chip_block findBTerm clk] getNet]
set groups {}
foreach iterm [$port_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  if { $x < $west_edge } {
    dict lappend groups west $iterm
  } elseif { $x > $east_edge } {
    dict lappend groups east $iterm
  } else {
    set third [expr { min(2, int(3 * ($x - $west_edge) / ($east_edge - $west_edge))) }]
    dict lappend groups [lindex {north_west north_middle north_east} $third] $iterm
  }
}

# Put a root buffer below the clock port
set port_box [[$chip_block findBTerm clk] getBBox]
set root_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set root_y [expr { [[$chip_block getCoreArea] yMax] - 10000 }]
set root [odb::dbInst_create $chip_block $feed_master clock_root_buf]
set root_net [odb::dbNet_create $chip_block clock_root_net]
$root_net setSigType CLOCK
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED
[$root findITerm Y] connect $root_net

# Return the length in DBU of a feed from the root to a point
proc feed_length { x y } {
  global root_x root_y
  return [expr { abs($x - $root_x) + abs($y - $root_y) }]
}

# Build a feed of SLVT BUFx12 from the root to a point
# The buffers are spread evenly along a path that runs west or east at the
# root's height and then down. Returns the feed's first input and last net.
proc build_feed { name x y stages } {
  global chip_block feed_master root_net root_x root_y
  set across [expr { abs($x - $root_x) }]
  set length [feed_length $x $y]
  set step_x [expr { $x < $root_x ? -1 : 1 }]
  set step_y [expr { $y < $root_y ? -1 : 1 }]
  set net $root_net
  set head ""
  for { set index 0 } { $index < $stages } { incr index } {
    set distance [expr { $length * $index / ($stages - 1) }]
    if { $distance <= $across } {
      set buffer_x [expr { $root_x + $step_x * $distance }]
      set buffer_y $root_y
    } else {
      set buffer_x $x
      set buffer_y [expr { $root_y + $step_y * ($distance - $across) }]
    }
    set buffer [odb::dbInst_create $chip_block $feed_master ${name}_clock_feed_$index]
    set output [odb::dbNet_create $chip_block ${name}_clock_feed_net_$index]
    $output setSigType CLOCK
    $buffer setLocation [expr { int($buffer_x) }] [expr { int($buffer_y) }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    if { $head eq "" } {
      set head [$buffer findITerm A]
    }
    set net $output
  }
  puts [format "Clock feed: %s, %d SLVT BUFx12 over %.1f um" $name $stages [expr { $length / 1000.0 }]]
  return [list $head $net]
}

# Lay out the feeds
# A partition's feed ends in the channel west of it, level with its clock
# pin, and a group's feed at the centre of its sinks. Every feed has the
# same number of buffers, so that the feeds differ by wire delay only, and
# the longest has no wire between buffers longer than 80 um. The feeds are
# SLVT and far apart: in LVT with 50 um spacing the partition pins were
# reached 340 ps after the port at the slow corner, and in SLVT with 60 um
# spacing 280 ps, which left registers beyond the insertion budget.
set channel [expr { [dict get $top_plan channel] * 1000 }]
set feed_ends {}
foreach inst $partition_insts {
  set pin_box [[$inst findITerm clk] getBBox]
  set end_x [expr { [[$inst getBBox] xMin] - $channel / 2 }]
  set end_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  dict set feed_ends [$inst getName] [list $end_x $end_y]
}
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  dict set feed_ends $group [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}
set longest 0
dict for {name end} $feed_ends {
  set longest [expr { max($longest, [feed_length {*}$end]) }]
}
set feed_stages [expr { int(ceil($longest / 80000.0)) + 1 }]

# Build the feeds
set feed_heads {}
set tap_groups {}
foreach inst $partition_insts {
  set name [$inst getName]
  lassign [build_feed $name {*}[dict get $feed_ends $name] $feed_stages] head net
  [$inst findITerm clk] connect $net
  dict set feed_heads $name $head
}
dict for {group iterms} $groups {
  lassign [build_feed $group {*}[dict get $feed_ends $group] $feed_stages] head net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict set feed_heads $group $head
  dict set tap_groups [$net getName] $group
}
[$root findITerm A] connect $port_net

# Put a root buffer below the APB clock port
# Without it the port's driver reaches the tree builder's root buffer over
# a long wire, and its pin saw 91 ps at the slow corner.
set apb_port [$chip_block findBTerm apb_pclk]
set apb_port_net [$apb_port getNet]
set apb_box [$apb_port getBBox]
set apb_root [odb::dbInst_create $chip_block $feed_master apb_clock_root_buf]
set apb_net [odb::dbNet_create $chip_block apb_clock_root_net]
$apb_net setSigType CLOCK
$apb_root setLocation [expr { ([$apb_box xMin] + [$apb_box xMax]) / 2 }] $root_y
$apb_root setPlacementStatus PLACED
foreach iterm [$apb_port_net getITerms] {
  $iterm disconnect
  $iterm connect $apb_net
}
[$apb_root findITerm A] connect $apb_port_net
[$apb_root findITerm Y] connect $apb_net
dict set tap_groups [$apb_net getName] apb

# Build the trees below the feeds' taps and the APB clock's tree
# Nets behind clock gates get a tree only if they are listed.
set tree_nets [dict keys $tap_groups]
foreach inst [$chip_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 50 -repair_clock_nets -clk_nets [join $tree_nets " "]
set_placement_padding -global -left 0 -right 0
legalize_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Drive a heavy partition clock pin harder
# A partition view written before its tree was built has a clock pin of
# hundreds of fF, which the last BUFx12 of its feed drives too slowly.
set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
foreach inst $partition_insts {
  set pin [get_pins [$inst getName]/clk]
  set slew [get_property $pin slew_max]
  if { $slew > 45.0 } {
    set driver [net_driver [[$inst findITerm clk] getNet]]
    $driver swapMaster $strong_master
    puts [format "Clock feed: %s pin at %.1f ps, last buffer upsized to SLVT BUFx24" [$inst getName] $slew]
  }
}
estimate_parasitics -placement

# Repair clock transition
for { set pass 0 } { $pass < 3 } { incr pass } {
  if { [repair_clock_slew 55.0] == 0 } {
    break
  }
}

# Return the feed group of a tree net, or an empty string
proc tree_group { net } {
  global tap_groups
  while { 1 } {
    if { [dict exists $tap_groups [$net getName]] } {
      return [dict get $tap_groups [$net getName]]
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
}

# Return the register clock pins below a tree net, through clock gates
# The tree builder's dummy loads are left out.
proc group_sinks { net } {
  global register_names
  set pins {}
  foreach pin [branch_sinks $net] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend pins {*}[group_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [dict exists $register_names [get_full_name $pin]] } {
      lappend pins $pin
    }
  }
  return $pins
}
set register_names {}
foreach clock {clk apb_pclk} {
  foreach pin [top_register_pins $clock] {
    dict set register_names [get_full_name $pin] $clock
  }
}

# Return the slow mean arrival of each group's registers in ps
proc group_means {} {
  global tap_groups chip_block
  set means {}
  dict for {name group} $tap_groups {
    set pins [group_sinks [$chip_block findNet $name]]
    dict set means $group [lindex [branch_mean $pins] 1]
  }
  return $means
}

# Balance the branches within each group
# Each branch whose registers are late moves its head up the buffer chain
# in front of it, and each branch that is early gets BUFx12 stages in
# front of its head, until its mean is within 12 ps of its group's mean.
set stage_delay 22.0
for { set pass 0 } { $pass < 3 } { incr pass } {
  set changes 0
  set means [group_means]
  foreach head [branch_heads] {
    lassign $head inst input_name output_name
    set input [$inst findITerm $input_name]
    set group [tree_group [$input getNet]]
    set measured [branch_mean [group_sinks [[$inst findITerm $output_name] getNet]]]
    if { $group eq "" || [llength $measured] == 0 } {
      continue
    }
    lassign $measured clock mean
    set shift [expr { [dict get $means $group] - $mean }]
    if { abs($shift) <= 12.0 } {
      continue
    }
    set name [$inst getName]
    if { $shift < 0 } {
      # Find the net up the chain that comes closest
      set start [clock_arrival_ps [get_pins $name/$input_name] $clock slow]
      set best [$input getNet]
      set best_error [expr { abs($shift) }]
      set net $best
      while { 1 } {
        set driver [net_driver $net]
        if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
          break
        }
        set net [[$driver findITerm A] getNet]
        if { [tree_group $net] ne $group } {
          break
        }
        set arrival [clock_arrival_ps [get_pins [$driver getName]/A] $clock slow]
        set error [expr { abs($shift + ($start - $arrival)) }]
        if { $error < $best_error } {
          set best $net
          set best_error $error
        }
      }
      if { $best eq [$input getNet] } {
        continue
      }
      $input disconnect
      $input connect $best
      puts [format "Clock tree: %s branch %.1f ps late, moved to %s" $name [expr { -$shift }] [$best getName]]
    } else {
      set count [expr { int(round($shift / $stage_delay)) }]
      if { $count == 0 } {
        continue
      }
      add_delay_stages $input $count branch_delay
      puts [format "Clock tree: %s branch %.1f ps early, %d delay stages added" $name $shift $count]
    }
    incr changes
  }
  if { $changes == 0 } {
    break
  }
  legalize_tree
}

# Return the slow arrival of each feed's registers in ps
# A partition's registers are clocked at its pin's arrival plus its
# internal latency.
proc feed_arrivals {} {
  global partition_insts
  set arrivals [dict remove [group_means] apb]
  foreach inst $partition_insts {
    dict set arrivals [$inst getName] [partition_arrival_ps $inst slow]
  }
  return $arrivals
}

# Balance the feeds
# Each feed whose registers are clocked earlier than the latest one gets
# BUFx12 stages at its head. This delays the top's own registers to the
# partitions' registers, and the partitions to one another. The target
# stays at the first pass's latest feed, so that an overshoot of one feed
# does not draw the others after it.
set latest [tcl::mathfunc::max {*}[dict values [feed_arrivals]]]
for { set pass 0 } { $pass < 3 } { incr pass } {
  set arrivals [feed_arrivals]
  set changes 0
  dict for {name arrival} $arrivals {
    set count [expr { int(round(($latest - $arrival) / $stage_delay)) }]
    if { $count <= 0 } {
      continue
    }
    set stages [add_delay_stages [dict get $feed_heads $name] $count feed_delay]
    dict set feed_heads $name [[lindex $stages 0] findITerm A]
    puts [format "Clock feed: %s %.1f ps early, %d delay stages added" $name [expr { $latest - $arrival }] $count]
    incr changes
  }
  if { $changes == 0 } {
    break
  }
  legalize_tree
}
dict for {name arrival} [feed_arrivals] {
  puts [format "Clock feed: %s registers at %.1f ps" $name $arrival]
}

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

# Repair transition again after the moves above
for { set pass 0 } { $pass < 3 } { incr pass } {
  if { [repair_clock_slew 55.0] == 0 } {
    break
  }
}

# Report the tree at each corner
# A partition's registers are taken at its pin arrival plus the mean of
# its view's internal latency, the late insertion at the pin's late
# arrival plus the view's max_clock_tree_path.
set lines $latency_notes
foreach role $roles {
  set arrivals {}
  set late 0.0
  foreach pin [top_register_pins clk] {
    lappend arrivals [clock_arrival_ps $pin clk $role]
    set late [expr { max($late, [clock_late_ps $pin clk $role]) }]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set all $arrivals
  lappend lines [format "%s clock: %d top registers, mean %.1f ps, min %.1f ps, max %.1f ps, register skew %.1f ps" \
    $role [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]]
  dict for {name group} $tap_groups {
    set pins [group_sinks [$chip_block findNet $name]]
    set group_arrivals [lmap pin $pins { clock_arrival_ps $pin [expr { $group eq "apb" ? "apb_pclk" : "clk" }] $role }]
    if { $group ne "apb" } {
      lappend lines [format "  %s clock, %s group: %d registers, mean %.1f ps, min %.1f ps, max %.1f ps" \
        $role $group [llength $pins] [expr { [tcl::mathop::+ {*}$group_arrivals] / [llength $pins] }] \
        [tcl::mathfunc::min {*}$group_arrivals] [tcl::mathfunc::max {*}$group_arrivals]]
    }
  }
  foreach inst $partition_insts {
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival_ps $pin clk $role]
    set registers [partition_arrival_ps $inst $role]
    lappend all $registers
    lassign $view_latency([[$inst getMaster] getName],$role) latency_min latency_max
    set late [expr { max($late, [clock_late_ps $pin clk $role] + $latency_max) }]
    lappend lines [format "  %s clock, %s: pin %.1f ps, registers %.1f ps (%.1f ps inside), %.1f ps after the top's mean" \
      $role [get_full_name $pin] $arrival $registers [partition_latency $inst $role] [expr { $registers - $mean }]]
  }
  lappend lines [format "%s clock: insertion max %.1f ps, late %.1f ps, skew across the hierarchy %.1f ps" \
    $role [tcl::mathfunc::max {*}$all] $late \
    [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]
  set apb [lmap pin [top_register_pins apb_pclk] { clock_arrival_ps $pin apb_pclk $role }]
  lappend lines [format "%s apb_pclk: %d registers, mean %.1f ps, min %.1f ps, max %.1f ps, register skew %.1f ps" \
    $role [llength $apb] [expr { [tcl::mathop::+ {*}$apb] / [llength $apb] }] \
    [tcl::mathfunc::min {*}$apb] [tcl::mathfunc::max {*}$apb] \
    [expr { [tcl::mathfunc::max {*}$apb] - [tcl::mathfunc::min {*}$apb] }]]
}

# Report the worst clock pin transition at each corner
set clock_pins {}
foreach net [$chip_block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach role $roles {
  set scenes [list [sta::find_scene $role]]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr { max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3]) }]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "%s clock pin transition: worst %.1f ps at %s" $role $worst $worst_pin]
}
set buffer_count 0
foreach inst [$chip_block getInsts] {
  set output [$inst findITerm Y]
  if { [string match BUF* [[$inst getMaster] getName]] && [[$output getNet] getSigType] eq "CLOCK" } {
    incr buffer_count
  }
}
lappend lines "Clock buffers: $buffer_count"
set stream [open $build_dir/reports/clock_tree.txt w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
  puts $line
}
report_clock_skew -digits 1
report_slack_summary "After the clock tree, before the budgets follow it"

# Connect the supplies of new cells
global_connect

save_stage 4_1_cts.odb
