# Floorplan

source [file join [file dirname [info script]] flow_setup.tcl]

# Read the synthesized netlist
read_views slow
read_verilog $build_dir/synth.v
link_design $block
read_constraints $project_root/constraints/${block}_func.sdc

# Read the row site
set site [core_site]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Sum the cell area, counting flip-flops at their scan twin's area
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { max($macro_width, [$master getWidth] / double($dbu)) }]
    continue
  }
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt] } {
    set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr { [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) }]
    incr flop_count
  }
  set cell_area [expr { $cell_area + $area }]
}
puts [format "Floorplan: %.1f um2 of cells (%d flip-flops at scan area), %.1f um2 of macros" \
  $cell_area $flop_count $macro_area]

if { $block ne "wewak_nhr" } {
  # Size a partition core from its outline
  # The die areas are the specification's outlines, rounded up to whole
  # sites. The adjacency's holds its routed cells, taps and macros at its
  # utilization target, after the 3 to 5 points that the tree and repairs
  # add to the synthesized area. The level takes the smallest outline that
  # the limits allow, which is still a little large for its 50% target.
  # The height holds 1296 rows (349.92 um) and stacks four 256x128 macros
  # (336 um) with room for halos.
  array set partition_die_area {nhr_level 23300 nhr_adjacency 16290}
  set row_count 1296
  set core_height [expr { $row_count * $row_height }]
  set core_margin 2.16
  set die_height [expr { $core_height + 2 * $core_margin }]
  set core_width [expr { ceil($partition_die_area($block) / $die_height / $site_width) * $site_width }]

  # Estimate taps as an endcap pair, two macro-side caps and one tap every
  # 25 um in each row
  set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
  set tap_area [expr { [$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu) }]
  set taps [expr { $row_count * (4 + ceil($core_width / 25.0)) }]

  # Keep the core 2.16 um inside the north and south edges
  # The outer rails then take their vias to the straps inside the block,
  # and the macros flush with the core stand on the M4 track grid.
  set die_area [list 0 0 $core_width $die_height]
  set core_area [list 0 $core_margin $core_width [expr { $core_height + $core_margin }]]
  puts [format "Floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, %.0f taps estimated, synthesized utilization %.1f%%" \
    $core_width $die_height [expr { $core_width * $die_height }] $core_width $core_height $taps \
    [expr { 100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height) }]]
} else {
  source $script_dir/top_outline.tcl
}

# Create rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Swap flip-flops for scan flip-flops
source_scan_script scan_swap.tcl

# Limit signal routing: M6 in partitions, M7 in the top
if { $block eq "wewak_nhr" } {
  set_routing_layers -signal M2-M7 -clock M2-M7
} else {
  set_routing_layers -signal M2-M6 -clock M2-M6
}

report_design_area
save_stage 2_1_floorplan.odb
