# Scan chain order by clock leaf

namespace eval ::scan {}

# Return the SI pin of a scan flip-flop on a net, or an empty string
proc ::scan::scan_input_on { net } {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "SI" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] } {
      return $iterm
    }
  }
  return ""
}

# Return the output pin that drives a net, or an empty string
proc ::scan::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Return a string quoted for JSON
proc ::scan::quoted { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Return the buffer loads of a net
proc ::scan::buffer_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Return the next flip-flop's SI pin after a net, through buffers
proc ::scan::next_scan_input { net } {
  set queue [list $net]
  for { set visits 0 } { [llength $queue] > 0 && $visits < 64 } { incr visits } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set found [::scan::scan_input_on $net]
    if { $found ne "" } {
      return $found
    }
    foreach buffer [::scan::buffer_loads $net] {
      set output [[$buffer findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend queue $output
      }
    }
  }
  return ""
}

# Return true if a net is reached from another through buffers
proc ::scan::buffered_from { source target } {
  set queue [list $source]
  for { set visits 0 } { [llength $queue] > 0 && $visits < 64 } { incr visits } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { $net eq $target } {
      return 1
    }
    foreach buffer [::scan::buffer_loads $net] {
      set output [[$buffer findITerm Y] getNet]
      if { $output ne "NULL" } {
        lappend queue $output
      }
    }
  }
  return 0
}

# Return the pin that takes the chain's last output towards a scan output
# port: the port itself or the input of the buffer run in front of it
proc ::scan::tail_load { bterm } {
  set load $bterm
  set net [$bterm getNet]
  while { 1 } {
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
      return $load
    }
    set driver [::scan::net_driver $net]
    if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      return $load
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
}

# Return the clock net of a flip-flop and its fast-corner arrival
proc ::scan::leaf_of { inst } {
  set arrival [clock_arrival_ps [get_pins [$inst getName]/CLK] clk fast]
  if { $arrival eq "" } {
    utl::error FLW 944 "Scan order: [$inst getName] has no clock arrival at the fast corner."
  }
  return [list [[$inst findITerm CLK] getNet] $arrival]
}

# Return the Manhattan distance in um between two cells
proc ::scan::distance { first second } {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Return the wire length of a chain order in um
proc ::scan::chain_length { instances } {
  set length 0.0
  for { set index 1 } { $index < [llength $instances] } { incr index } {
    set length [expr { $length + [::scan::distance [lindex $instances $index-1] [lindex $instances $index]] }]
  }
  return $length
}

# Update the arrivals after the tree's last edits
sta::worst_slack -max

set reorder_block [ord::get_db_block]
set reorder_chains {}
set reorder_file [file rootname $::scan_chain_file]_cts.json
set flop_limit [llength [$reorder_block getInsts]]
set removed_buffers 0
for { set index 0 } { $index < $::scan_chains } { incr index } {
  # Follow the chain from its scan input to its scan output
  set in_bterm [$reorder_block findBTerm "scan_in\[$index\]"]
  set out_bterm [$reorder_block findBTerm "scan_out\[$index\]"]
  set head [::scan::next_scan_input [$in_bterm getNet]]
  if { $head eq "" } {
    utl::error FLW 941 "Scan order: scan_in\[$index\] reaches no scan flip-flop."
  }
  set head_net [$head getNet]
  set instances {}
  set scan_input $head
  while { $scan_input ne "" } {
    set inst [$scan_input getInst]
    if { [llength $instances] > $flop_limit } {
      utl::error FLW 942 "Scan order: chain $index does not end within $flop_limit flip-flops."
    }
    lappend instances $inst
    set scan_input [::scan::next_scan_input [[$inst findITerm QN] getNet]]
  }

  # Leave chains with synchronizers to the stitching order
  # Their stages must stay together and in order, which the leaf order
  # below does not keep.
  foreach inst $instances {
    if { [regexp {sync[^./]*[./]stage} [$inst getName]] } {
      utl::error FLW 945 "Scan order: chain $index holds synchronizer [$inst getName]."
    }
  }
  set tail [::scan::tail_load $out_bterm]
  if { ![::scan::buffered_from [[[lindex $instances end] findITerm QN] getNet] [$tail getNet]] } {
    utl::error FLW 943 "Scan order: scan_out\[$index\] is not fed from the last flip-flop of chain $index."
  }

  # Group the flip-flops by clock leaf
  array unset leaf_flops
  array unset leaf_sum
  foreach inst $instances {
    lassign [::scan::leaf_of $inst] leaf arrival
    set key [$leaf getName]
    lappend leaf_flops($key) $inst
    set leaf_sum($key) [expr { [info exists leaf_sum($key)] ? $leaf_sum($key) + $arrival : $arrival }]
  }
  set leaf_arrival [dict create]
  foreach key [lsort [array names leaf_flops]] {
    dict set leaf_arrival $key [expr { $leaf_sum($key) / [llength $leaf_flops($key)] }]
  }

  # Visit the leaves from late to early, nearest first
  # A shift from a flip-flop clocked early into one clocked late misses
  # hold, while two flip-flops of one leaf share nearly all of their clock
  # path. The next leaf is the nearest one clocked at most 2 ps later than
  # the current one at the fast corner, with 2 um added for each ps that
  # it is clocked earlier, so that late leaves are not left behind. A leaf
  # clocked later still is taken only when no other remains.
  set tolerance 2.0
  set weight 2.0
  set ordered {}
  set previous [$head getInst]
  set current_arrival 1e9
  set forced 0
  while { [dict size $leaf_arrival] > 0 } {
    set best ""
    set best_cost 1e18
    dict for {key arrival} $leaf_arrival {
      set nearest 1e12
      foreach inst $leaf_flops($key) {
        set nearest [expr { min($nearest, [::scan::distance $previous $inst]) }]
      }
      set rise [expr { $arrival - $current_arrival }]
      if { $rise > $tolerance } {
        set cost [expr { 1e9 + $rise }]
      } else {
        set cost [expr { $nearest + $weight * max(0.0, -$rise) }]
      }
      if { $cost < $best_cost } {
        set best $key
        set best_cost $cost
      }
    }
    if { $best_cost >= 1e9 && $current_arrival < 1e9 } {
      incr forced
    }
    set current_arrival [dict get $leaf_arrival $best]
    dict unset leaf_arrival $best

    # Order the leaf's flip-flops by nearest neighbour
    set pending $leaf_flops($best)
    while { [llength $pending] > 0 } {
      set position 0
      set nearest 1e12
      for { set candidate 0 } { $candidate < [llength $pending] } { incr candidate } {
        set distance [::scan::distance $previous [lindex $pending $candidate]]
        if { $distance < $nearest } {
          set position $candidate
          set nearest $distance
        }
      }
      set previous [lindex $pending $position]
      set pending [lreplace $pending $position $position]
      lappend ordered $previous
    }
  }

  # Stitch again in the new order
  set old_nets {}
  foreach inst $instances {
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
  }
  set net $head_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $net

  # Remove buffers that fed only a scan input
  foreach name $old_nets {
    set old [$reorder_block findNet $name]
    while { $old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0 } {
      set driver [::scan::net_driver $old]
      if { $driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set buffer [$driver getInst]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed_buffers
      set old $input
    }
  }
  puts [format "Scan order: chain %d, %d flip-flops on %d clock leaves, %d leaves taken later, %.0f um of chain wire (%.0f um before)" \
    $index [llength $ordered] [array size leaf_flops] $forced [::scan::chain_length $ordered] [::scan::chain_length $instances]]
  lappend reorder_chains [list $index $ordered]
}

# Write the chain file of the clocked database
set stream [open $reorder_file w]
puts $stream "\{"
puts $stream "  \"block\": [::scan::quoted [$reorder_block getName]],"
puts $stream "  \"scan_enable\": [::scan::quoted scan_en],"
puts $stream "  \"chains\": \["
set entries {}
foreach chain $reorder_chains {
  lassign $chain index ordered
  set names {}
  foreach inst $ordered {
    lappend names "        [::scan::quoted [string map {\\ ""} [$inst getName]]]"
  }
  lappend entries [join [list "    \{" \
    "      \"index\": $index," \
    "      \"clock\": \"clk\"," \
    "      \"scan_in\": [::scan::quoted "scan_in\[$index\]"]," \
    "      \"scan_out\": [::scan::quoted "scan_out\[$index\]"]," \
    "      \"length\": [llength $ordered]," \
    "      \"flops\": \[" \
    [join $names ",\n"] \
    "      \]" \
    "    \}"] "\n"]
}
puts $stream [join $entries ",\n"]
puts $stream "  \]"
puts $stream "\}"
close $stream
puts "Scan order: $removed_buffers buffers that fed only a scan input removed, chain file $reorder_file"
