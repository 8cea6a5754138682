# Clock sink spread narrowed by flavour on the routed block
#
# The project's skew target counts every register and SRAM clock pin: at
# most 80 ps between the earliest and the latest late latency at SS, as
# scripts/check_targets measures it (flow/scripts/check_clock_latency.tcl,
# with the block's constraints read, so the clock port's driver counts).
# The repair rounds balance the registers by flavour within 40 ps of their
# mean, for sign-off's port window, and the SRAM pins sit 35 ps ahead of
# it, so the spread can reach about 80 ps before any routing error:
# adjacency_route_16 read 89.5 ps once routed, 256.1 ps at six lane-0
# valid registers to 345.6 ps at the liveness words behind one clock gate.
#
# Here the latest sink's clock cells are made faster by flavour and the
# earliest sink's slower, nearest the sink first, one swap at a time,
# until the spread is at most the target. A swap keeps the cell's outline,
# pins and wires, so nothing is routed again. It stands only where the
# spread falls by at least 0.05 ps, setup WNS at SS and hold WNS at SS and
# FF stay at or above the lesser of their value and 5 ps, and no more
# pins break the transition limit. Speeding the latest sinks also lowers
# the insertion delay.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/check_clock_latency.tcl

set target_ps 75.0
if { [info exists ::env(CLOCK_SPREAD_TARGET)] } {
  set target_ps $::env(CLOCK_SPREAD_TARGET)
}
set max_swaps 60

source $script_dir/fill_setup.tcl
open_filled_block "Clock spread flavour"

# Sinks as check_targets counts them: register and SRAM clock pins, no
# clock gate
set sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if { ![string match ICG* $cell_name] } {
    lappend sinks $pin
  }
}

# Late latency at SS of every sink: {earliest_pin earliest latest_pin latest}
proc sink_extremes { sinks } {
  set low ""
  set high ""
  foreach pin $sinks {
    set latency [clock_latency $pin clk slow]
    if { $latency eq "" } {
      utl::error FLW 880 "No clock latency at [get_full_name $pin]."
    }
    if { $low eq "" || $latency < $low } {
      set low $latency
      set low_pin $pin
    }
    if { $high eq "" || $latency > $high } {
      set high $latency
      set high_pin $pin
    }
  }
  return [list $low_pin $low $high_pin $high]
}

# Clock cells above a sink, nearest first
proc sink_clock_cells { pin } {
  set cells {}
  set net [[sta::sta_to_db_pin $pin] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set input CLK
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set input A
    } else {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

# The neighbouring flavour of a master, faster or slower, or an empty string
proc flavour_step { master_name direction } {
  if { ![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem tag] } {
    return ""
  }
  set order {R L SL}
  set index [expr { [lsearch -exact $order $tag] + ($direction eq "faster" ? 1 : -1) }]
  if { $index < 0 || $index >= [llength $order] } {
    return ""
  }
  set name $stem[lindex $order $index]
  if { [[ord::get_db] findMaster $name] eq "NULL" } {
    return ""
  }
  return $name
}

sta::worst_slack_cmd max
set setup_floor [expr { min([sta::worst_slack -max -corner slow], 5.0) }]
set hold_slow_floor [expr { min([sta::worst_slack -min -corner slow], 5.0) }]
set hold_fast_floor [expr { min([sta::worst_slack -min -corner fast], 5.0) }]
set slew_start [sta::max_slew_violation_count]
lassign [sink_extremes $sinks] low_pin low high_pin high
set start_low $low
set start_high $high
puts [format "Clock spread flavour: %d sinks, %.1f ps (%s) to %.1f ps (%s), spread %.1f ps against %.1f ps" \
  [llength $sinks] $low [get_full_name $low_pin] $high [get_full_name $high_pin] [expr { $high - $low }] $target_ps]

set swaps 0
set tried [dict create]
while { $swaps < $max_swaps && $high - $low > $target_ps } {
  set stood 0
  foreach {pin direction} [list $high_pin faster $low_pin slower] {
    foreach inst [sink_clock_cells $pin] {
      set from [[$inst getMaster] getName]
      set to [flavour_step $from $direction]
      if { $to eq "" || [dict exists $tried [$inst getName],$to] } {
        continue
      }
      dict set tried [$inst getName],$to 1
      $inst swapMaster [[ord::get_db] findMaster $to]
      sta::worst_slack_cmd max
      lassign [sink_extremes $sinks] new_low_pin new_low new_high_pin new_high
      set keep [expr { $new_high - $new_low < $high - $low - 0.05
        && [sta::worst_slack -max -corner slow] >= $setup_floor
        && [sta::worst_slack -min -corner slow] >= $hold_slow_floor
        && [sta::worst_slack -min -corner fast] >= $hold_fast_floor
        && [sta::max_slew_violation_count] <= $slew_start }]
      if { !$keep } {
        puts [format "Clock spread flavour: %s %s to %s taken back: spread %.1f ps, setup %.1f ps SS, hold %.1f ps SS, %.1f ps FF, %d transition pins" \
          [$inst getName] $from $to [expr { $new_high - $new_low }] [sta::worst_slack -max -corner slow] \
          [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count]]
        $inst swapMaster [[ord::get_db] findMaster $from]
        sta::worst_slack_cmd max
        continue
      }
      incr swaps
      set stood 1
      puts [format "Clock spread flavour: %s %s to %s (%s sink %s): %.1f to %.1f ps, spread %.1f ps" \
        [$inst getName] $from $to $direction [get_full_name $pin] $new_low $new_high [expr { $new_high - $new_low }]]
      lassign [list $new_low_pin $new_low $new_high_pin $new_high] low_pin low high_pin high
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
puts [format "Clock spread flavour: %d swaps; %.1f to %.1f ps, spread %.1f ps (from %.1f ps)" \
  $swaps $low $high [expr { $high - $low }] [expr { $start_high - $start_low }]]
report_corner_slacks "Clock spread flavour, after"
if { $high - $low > $target_ps } {
  puts [format "Clock spread flavour: the spread stays %.1f ps over its target" [expr { $high - $low - $target_ps }]]
}
if { ![design_is_routed] } {
  utl::error FLW 881 "Nets are unrouted after the clock spread flavour swaps."
}
save_stage 5_4_fill.odb
