# Adjacency clock tree additions, before the tree

# Keep the table command's write data beside the table port
# u_table loads the 128 write data bits of a table command on tbl_req
# through a multiplexer in front of each register. The port arrives 578 ps
# into the 889 ps cycle, so the load enable has 311 ps to fan out to 128
# multiplexers. The placer drew these registers towards the macros that
# they feed, from y = 175 to 344 um, and the enable's wire ran 180 um down
# the column: at global routing its multiplexer inputs saw up to 250 ps of
# transition, and its repair then left the path at -108 ps. The registers
# feed the lanes' own command registers beside the macros, which have a
# whole cycle for that wire. So the registers and their multiplexers move
# to a band under the table port, in the order of their data pins along the
# north edge, before the tree is built; the enable's buffers, placed for the
# old spread, are taken off so that the repair after the tree buffers the
# enable again for the new one.
set chip_block [ord::get_db_block]
set core [$chip_block getCoreArea]
set site_width [[core_site] getWidth]
set row_height [[core_site] getHeight]

# Logic column east of the macros
set column_x0 0
foreach inst [$chip_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set column_x0 [expr { max($column_x0, [[$inst getBBox] xMax]) }]
  }
}
set column_x0 [expr { $column_x0 + [ord::microns_to_dbu 1.0] }]
set column_x1 [expr { [$core xMax] - [ord::microns_to_dbu 1.0] }]

# The registers and the cells that drive their D pins
set command_flops {}
foreach inst [$chip_block getInsts] {
  if { [regexp {^u_table\.table_wdata\\?\[(\d+)\\?\]} [$inst getName] -> bit] } {
    lappend command_flops [list $bit $inst]
  }
}
if { [llength $command_flops] != 128 } {
  utl::error FLW 741 "Found [llength $command_flops] table write data registers instead of 128."
}
set command_flops [lsort -integer -index 0 $command_flops]

# Return the logic cells that drive a net and feed nothing else, and the
# same for their inputs, to a depth
proc single_fanout_cone { net depth } {
  set cells {}
  set driver [net_driver $net]
  if { $driver eq "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential] } {
    return $cells
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr loads
    }
  }
  if { $loads != 1 || [llength [$net getBTerms]] > 0 } {
    return $cells
  }
  lappend cells $driver
  if { $depth > 1 } {
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend cells {*}[single_fanout_cone [$iterm getNet] [expr { $depth - 1 }]]
      }
    }
  }
  return $cells
}

# Sixteen rows of eight, every other row from 80 rows (21.6 um) under the
# core's top edge down, below the read data registers that the placer keeps
# at the edge, each row's registers at even steps across the column
set band_top [expr { [$core yMax] - 80 * $row_height }]
set per_row 8
set step [expr { ($column_x1 - $column_x0) / $per_row }]
set moved 0
foreach entry $command_flops {
  lassign $entry bit flop
  set row [expr { $bit / $per_row }]
  set slot [expr { $bit % $per_row }]
  if { $row % 2 == 1 } {
    set slot [expr { $per_row - 1 - $slot }]
  }
  set y [expr { $band_top - 2 * ($row + 1) * $row_height }]
  set x [expr { $column_x0 + $slot * $step }]
  set x [expr { $x - $x % $site_width }]
  $flop setLocation $x $y
  incr moved
  # The multiplexer in front of D and the gates that feed it alone go in
  # the row above, side by side from the same x
  set cone [single_fanout_cone [[$flop findITerm D] getNet] 3]
  set cx $x
  foreach cell $cone {
    $cell setLocation $cx [expr { $y + $row_height }]
    set cx [expr { $cx + [[$cell getMaster] getWidth] }]
    incr moved
  }
}

# Take the buffers off the load enable
# Walk from the tbl_req port through buffers and inverters to the
# multiplexers; the buffers between go, except the port's own.
set enable_buffers {}
set queue [list [[$chip_block findBTerm tbl_req] getNet]]
set seen {}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [lsearch -exact $seen $net] >= 0 } {
    continue
  }
  lappend seen $net
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] } {
      set output [[$inst findITerm Y] getNet]
      if { [string match BUF* $master] && [llength [$net getBTerms]] == 0 && [llength [$output getBTerms]] == 0 } {
        lappend enable_buffers [$inst getName]
      }
      lappend queue $output
    }
  }
}
# Each buffer's loads go to its input net, and the buffer and its output
# net are deleted. remove_buffers is not used: given a list that it does
# not match, it removes every buffer of the block (3,435 here, with the
# scan enable's tree, which no later repair rebuilds under case analysis).
set buffers_before 0
foreach inst [$chip_block getInsts] {
  if { [string match BUF* [[$inst getMaster] getName]] } {
    incr buffers_before
  }
}
set removed 0
foreach name $enable_buffers {
  set inst [$chip_block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
set buffers_after 0
foreach inst [$chip_block getInsts] {
  if { [string match BUF* [[$inst getMaster] getName]] } {
    incr buffers_after
  }
}
if { $buffers_before - $buffers_after != [llength $enable_buffers] } {
  utl::error FLW 742 "[expr { $buffers_before - $buffers_after }] buffers were removed instead of [llength $enable_buffers]."
}
detailed_placement
puts [format "Table command: %d registers and multiplexers moved under the table port, %d enable buffers taken off" \
  $moved [llength $enable_buffers]]

# Buffer the moved registers' scan enable again
# The scan enable stands under case analysis in both modes, and the repair
# after the tree, which buffers the load enable above again, leaves such
# nets alone. On adjacency_route_7 the scan enable branch that the
# placement repair had buffered for the registers' old spread reached the
# moved registers at 410.7 ps of transition at the slow corner (sign-off's
# electrical check, u_table.table_wdata[15]/SE). The case analysis is
# lifted for one repair here, as the placement repair does.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 17 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Clock gates in SLVT
# Each gate sits at the root of its branch, so it is clocked up to 140 ps
# ahead of the mean register that the port budgets count from, and its
# enable must arrive a gating setup before that. RVT ICGx1 takes 70.6 ps of
# gating setup at the slow corner. On the global routes of a trial build,
# tbl_req reached u_liveness.u_gate_select's enable 29.8 ps late, and the
# reset reached the liveness words' gates 33.0 ps late on
# adjacency_route_7's extraction. With the SLVT ICGx1, whose footprint and
# pins are the same, the first path stood at +20.7 ps on the same routes.
# So every clock gate takes the SLVT cell of its drive strength, before the
# tree is built and balanced on the gates' delays. Returns the gates
# changed.
proc swap_clock_gates_to_slvt {} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(ICGx[0-9]+)_ASAP7_75t_(L|R)$} $master -> cell] } {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
      incr swapped
    }
  }
  return $swapped
}
puts "Clock tree: [swap_clock_gates_to_slvt] clock gates in SLVT"

# Take out the tree builder's delay buffers
# The tree builder pads its register tree and its clock gate tree against
# each other with delay buffers, on its own estimate of the ungated tree,
# which leaves out the repair and transition buffers added after it. On
# adjacency_route_15 it put three at the root of the ungated registers and
# three over the liveness words' gates, so every register sat behind about
# 75 ps of padding. Its -no_insertion_delay builds one tree for the gates
# and the registers alike and leaves the ungated registers 120 ps early.
# So the stage's call keeps the builder's trees, each delay buffer is then
# taken out with its loads moved to its input, and the branch balance that
# follows pads only the branches that are early.
# The builder's dummy loads are left out too. adjacency_route_15 carried
# 275 of them (clkload*, 19.8 um2, 0.12 points of utilization) only to even
# out its leaf loads, which the branch balance and the flavour balance at
# global routing even out again anyway.
rename clock_tree_synthesis clock_tree_synthesis_stock
proc clock_tree_synthesis { args } {
  clock_tree_synthesis_stock {*}$args -dont_use_dummy_load
  set chip_block [ord::get_db_block]
  set removed 0
  foreach inst [$chip_block getInsts] {
    if { ![string match delaybuf_* [$inst getName]] } {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  puts "Clock tree: $removed delay buffers of the tree builder taken out"
}
