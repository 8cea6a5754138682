# Shared procedures of the stages after placement

# Report setup and hold slack of each corner in ps
proc report_corner_slacks { label {roles {slow fast}} } {
  set lines {}
  foreach role $roles {
    set line [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
      $label $role [sta::worst_slack -max -corner $role] [sta::total_negative_slack -max -corner $role] \
      [sta::worst_slack -min -corner $role] [sta::total_negative_slack -min -corner $role]]
    puts $line
    lappend lines $line
  }
  return $lines
}

# Return the arrival of a clock at a pin in ps at one corner, midway
# between early and late, or an empty string
proc clock_arrival_ps { pin clock role } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $times $clock $role] } {
    return ""
  }
  return [expr { [dict get $times $clock $role] * 1e12 }]
}

# Report register and macro clock arrivals of clk at each corner
proc report_clock_arrivals { roles } {
  set lines {}
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macro_pins [get_pins [$inst getName]/clk]
    }
  }
  foreach role $roles {
    set mean [mean_clock_arrival clk $role]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
      if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
        continue
      }
      set arrival [clock_arrival_ps $pin clk $role]
      if { $arrival ne "" } {
        lappend arrivals $arrival
      }
    }
    set all $arrivals
    set macro_lines {}
    foreach pin $macro_pins {
      set arrival [clock_arrival_ps $pin clk $role]
      if { $arrival eq "" } {
        continue
      }
      lappend all $arrival
      lappend macro_lines [format "  %s clock, %s: %.1f ps, %.1f ps ahead of the mean" \
        $role [get_full_name $pin] $arrival [expr { $mean - $arrival }]]
    }
    lappend lines [format "%s clock: %d registers, mean %.1f ps, min %.1f ps, max %.1f ps, register skew %.1f ps, skew with macros %.1f ps" \
      $role [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }] \
      [expr { [tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all] }]]
    lappend lines {*}$macro_lines
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

# Open a stage's database with its views and parasitics, without constraints
# parasitics is none, placement, global_routing, or a SPEF file that each
# loaded corner reads.
proc open_stage_parasitics { database roles parasitics } {
  global build_dir dont_use_cells
  read_views $roles
  read_db $build_dir/$database
  set_parasitics_model
  set_dont_use $dont_use_cells
  read_stage_parasitics $roles $parasitics
}

# Estimate or read the parasitics of the loaded database
proc read_stage_parasitics { roles parasitics } {
  switch -- $parasitics {
    none {}
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
      if { [llength $roles] == 1 } {
        read_spef $parasitics
      } else {
        foreach role $roles {
          read_spef -corner $role $parasitics
        }
      }
    }
  }
}

# Read a block's constraints of one mode
# The port budgets count from the register whose clock arrival is nearest
# the mean register arrival when the constraints are read (at_mean_arrival).
# Read before the parasitics, that choice was made on wireless nets: on the
# adjacency's global routes the chosen register stood 46 ps after the mean,
# so every input budget was read 46 ps too tight and every output budget
# 46 ps too loose against sign-off, which reads its SPEF first. Stages after
# the tree therefore read the constraints once their parasitics are in.
proc read_stage_constraints { mode } {
  global project_root block
  read_constraints $project_root/constraints/${block}_$mode.sdc
  if { $mode eq "shift" } {
    free_test_mode
  }
}

# Open a stage after the clock tree: database, parasitics, then constraints
proc open_timed_stage { database mode roles parasitics } {
  set ::clock_tree_built 1
  open_stage_parasitics $database $roles $parasitics
  read_stage_constraints $mode
}

# Return the driver of a net, or an empty string
proc net_driver { net } {
  if { $net eq "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Return the register clock pins below a net of the tree
proc branch_sinks { net } {
  set pins {}
  if { $net eq "NULL" } {
    return $pins
  }
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match BUF* [[$load getMaster] getName]] } {
        set next [[$load findITerm Y] getNet]
        if { $next ne "NULL" } {
          lappend queue $next
        }
      } elseif { ![[$load getMaster] isBlock] } {
        lappend pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Return the mean slow arrival in ps at a list of pins
proc mean_arrival_ps { pins } {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival_ps $pin clk slow]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
}

# Return the heads of the tree's branches: {instance input output}
# A branch starts at a clock gate or at the buffer that the tree builder
# puts in front of the registers without a gate.
proc branch_heads {} {
  set heads {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      lappend heads [list $inst CLK GCLK]
    } elseif { [string match clkbuf_regs_* [$inst getName]] } {
      lappend heads [list $inst A Y]
    }
  }
  return $heads
}

# Balance the branches of the tree
# Each branch whose registers are late moves its head up the buffer chain
# in front of it, and each branch that is early gets BUFx12 stages in front
# of its head, until its mean is within 12 ps of the mean of all registers.
# New stages are named PREFIX_N, and UPDATE brings the parasitics up to date
# after each pass. Returns the number of stages added.
proc balance_branches { prefix update } {
  set chip_block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set stage_delay 24.0
  set added 0
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set target [mean_clock_arrival clk slow]
    set changes 0
    foreach head [branch_heads] {
      lassign $head inst input_name output_name
      set input [$inst findITerm $input_name]
      set branch_mean [mean_arrival_ps [branch_sinks [[$inst findITerm $output_name] getNet]]]
      if { $branch_mean eq "" } {
        continue
      }
      set shift [expr { $target - $branch_mean }]
      if { abs($shift) <= 12.0 } {
        continue
      }
      set name [$inst getName]
      set start [clock_arrival_ps [get_pins $name/$input_name] clk slow]
      if { $shift < 0 } {
        # Find the net up the chain that comes closest
        set best [$input getNet]
        set best_error [expr { abs($shift) }]
        set net $best
        while { 1 } {
          set driver [net_driver $net]
          if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
            break
          }
          set net [[$driver findITerm A] getNet]
          set arrival [clock_arrival_ps [get_pins [$driver getName]/A] clk slow]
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
        # Put delay stages in front of the head
        set stages [expr { int(round($shift / $stage_delay)) }]
        if { $stages == 0 } {
          continue
        }
        set location [$inst getLocation]
        set net [$input getNet]
        $input disconnect
        for { set index 0 } { $index < $stages } { incr index } {
          set buffer [odb::dbInst_create $chip_block $delay_master ${prefix}_$added]
          set output [odb::dbNet_create $chip_block ${prefix}_net_$added]
          $output setSigType CLOCK
          $buffer setLocation [lindex $location 0] [lindex $location 1]
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $net
          [$buffer findITerm Y] connect $output
          set net $output
          incr added
        }
        $input connect $net
        puts [format "Clock tree: %s branch %.1f ps early, %d delay stages added" $name $shift $stages]
      }
      incr changes
    }
    if { $changes == 0 } {
      break
    }
    detailed_placement
    {*}$update
  }
  return $added
}
