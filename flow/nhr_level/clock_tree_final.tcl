# Level clock routing layers
# The clock stage estimates every clock wire on M5 (set_wire_rc -clock
# -layer M5). With the clock nets free on M2 to M6, the router laid most
# clock wire on M2 and M3, and the level's register skew grew from the
# clock stage's estimate to the routed database. Holding the clock nets to
# M5 and M6 keeps the routes on the layer that the tree was balanced for.
# The setting is stored in the database and read by global routing; the
# leaf pins are reached by vias.
set_routing_layers -signal M2-M6 -clock M5-M6
puts "Clock routing layers: M5-M6"

# Bring each SRAM clock pin within 4 ps of its target
# The shared loop stops at 10 ps, and the level's skew limit counts the
# SRAM clock pins: with the clock on M5 and M6, the routed registers spread
# over 61.6 ps and the earliest SRAM pin sat 13 ps ahead of its target,
# which alone took the skew to 81.4 ps. Each pass feeds the pins still out
# of the window again with the measured correction, and a pin goes back to
# the best feed seen if the last one is worse.
set sram_window 4.0
for { set pass 0 } { $pass < 5 } { incr pass } {
  set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
  set moves 0
  set entries {}
  foreach entry $sram_entries {
    lassign $entry iterm root_name chain feed stages predicted correction best
    set name [[$iterm getInst] getName]
    set arrival [clock_arrival_ps [get_pins $name/clk] clk slow]
    set error [expr { abs($arrival - $target) }]
    if { [lindex $best 0] eq "" || $error < [lindex $best 0] } {
      set best [list $error $feed $stages $predicted $correction]
    }
    if { $error <= $sram_window || $pass == 4 && $error <= [lindex $best 0] + 1.0 } {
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
    puts [format "SRAM clock: %s at %.1f ps against %.1f ps, fed from %s through %d stages" \
      $name $arrival $target [$feed getName] $stages]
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

# Report the SRAM clock pins
set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
foreach entry $sram_entries {
  set name [[[lindex $entry 0] getInst] getName]
  puts [format "SRAM clock: %s at %.1f ps against %.1f ps" $name \
    [clock_arrival_ps [get_pins $name/clk] clk slow] $target]
}
