# SRAM clock pins slowed by flavour on the routed block
#
# The clock stage places each SRAM clock pin about 35 ps ahead of the
# register mean on placement estimates, and the routes move single pins by
# 10 to 15 ps against the registers: level_route_12 kept its SRAM chains
# within 4 ps of the target at the clock stage and still read its earliest
# SRAM pin 45 ps ahead of the mean once routed, so the skew with the SRAM
# pins missed by 2.3 ps. On the filled block, each SRAM pin more than 4 ps
# ahead of its target has its chain buffers slowed by threshold flavour,
# the last one first. A swap keeps the cell's outline, pins and wires, so
# nothing is routed again. It stands only while the pin stays under the
# target plus 4 ps, hold WNS at FF stays at or above the lesser of its value
# and 5 ps, and setup WNS at SS at or above the lesser of its value and 5 ps.

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl

source $script_dir/fill_setup.tcl
open_filled_block "SRAM clock flavour"

# Collect each SRAM clock pin's chain, pin side first
set chip_block [ord::get_db_block]
set chains {}
foreach inst [$chip_block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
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
  lappend chains [list [$inst getName] $chain]
}

# Slow the early pins
set window 4.0
set slower {BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}
sta::worst_slack_cmd max
set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
set setup_floor [expr { min([sta::worst_slack -max -corner slow], 5.0) }]
set hold_floor [expr { min([sta::worst_slack -min -corner fast], 5.0) }]
set swaps 0
foreach entry $chains {
  lassign $entry name chain
  set pin [get_pins $name/clk]
  set arrival [clock_arrival_ps $pin clk slow]
  set start $arrival
  foreach buffer $chain {
    while { $arrival < $target - $window } {
      set master [[$buffer getMaster] getName]
      if { ![dict exists $slower $master] } {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [dict get $slower $master]]
      sta::worst_slack_cmd max
      set next [clock_arrival_ps $pin clk slow]
      if { $next > $target + $window \
        || [sta::worst_slack -max -corner slow] < $setup_floor \
        || [sta::worst_slack -min -corner fast] < $hold_floor } {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        sta::worst_slack_cmd max
        break
      }
      set arrival $next
      incr swaps
    }
  }
  puts [format "SRAM clock flavour: %s from %.1f to %.1f ps against a target of %.1f ps" \
    $name $start $arrival $target]
}
puts "SRAM clock flavour: $swaps swaps"
report_corner_slacks "SRAM clock flavour, after"
if { ![design_is_routed] } {
  utl::error FLW 871 "Nets are unrouted after the SRAM clock flavour swaps."
}
save_stage 5_4_fill.odb
