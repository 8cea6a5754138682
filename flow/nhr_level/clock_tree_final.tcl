# Slow the early SRAM clock pins by threshold flavour
# The shared loop leaves each SRAM pin within 10 ps of its target, mean
# less 35 ps, and the level's skew limit counts the SRAM pins. On
# level_route_11 the routed registers spread over 61.6 ps and the earliest
# SRAM pin sat 13 ps ahead of its target, which alone made the skew
# 81.4 ps. Feeding such pins again from other tree nets missed the
# target by up to 25 ps either way, and its extra loads slowed the
# registers. A chain buffer's flavour moves the pin by a few ps and
# changes no wire, so each early pin has its chain's buffers slowed, the
# last one first, SLVT to LVT and then RVT, and then to BUFx8 and BUFx6f
# (a chain of one buffer under a high tree net gained 1.9 ps from its
# flavours alone), while it stays under the target plus the window.
set sram_window 4.0
sta::worst_slack_cmd max
set target [expr { [mean_clock_arrival clk slow] - 35.0 }]
set slower {
  BUFx12_ASAP7_75t_SL BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R
  BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
foreach entry $sram_entries {
  lassign $entry iterm root_name chain
  set name [[$iterm getInst] getName]
  set pin [get_pins $name/clk]
  set arrival [clock_arrival_ps $pin clk slow]
  set start $arrival
  foreach buffer [lreverse $chain] {
    while { $arrival < $target - $sram_window } {
      set master [[$buffer getMaster] getName]
      if { ![dict exists $slower $master] } {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster [dict get $slower $master]]
      set before $arrival
      sta::worst_slack_cmd max
      set arrival [clock_arrival_ps $pin clk slow]
      if { $arrival > $target + $sram_window } {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        set arrival $before
        break
      }
    }
  }
  puts [format "SRAM clock: %s from %.1f to %.1f ps against a target of %.1f ps" \
    $name $start $arrival $target]
}
