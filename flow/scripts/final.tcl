# Final database, netlist, timing and picture

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl
open_stage_parasitics 5_4_fill.odb {slow fast} none
set reports $build_dir/reports

# Write the final views of the layout
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "Wrote $build_dir/final.odb, final.def and final.v"

# Extract parasitics and read them at each corner
# The platform has one set of extraction rules for every corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_stage_parasitics {slow fast} $build_dir/final.spef
set ::clock_tree_built 1
read_stage_constraints func

# Report timing at each corner
set summary [report_corner_slacks "Routed and extracted"]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 \
  -corner slow > $reports/final_timing.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 -corner fast >> $reports/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  >> $reports/final_timing.rpt
report_clock_skew -digits 1 >> $reports/final_timing.rpt

# Report the clock tree
set clock_lines [report_clock_arrivals {slow fast}]

# Count cells, area and utilization
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set counts [dict create cells 0 fillers 0 taps 0 macros 0 cell_area 0.0 tap_area 0.0 macro_area 0.0]
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    dict incr counts macros
    dict set counts macro_area [expr { [dict get $counts macro_area] + $area }]
  } elseif { [string match TAPCELL* $name] } {
    dict incr counts taps
    dict set counts tap_area [expr { [dict get $counts tap_area] + $area }]
  } elseif { [string match FILLER* $name] } {
    dict incr counts fillers
  } else {
    dict incr counts cells
    dict set counts cell_area [expr { [dict get $counts cell_area] + $area }]
  }
}
set core [$chip_block getCoreArea]
set core_area [expr { [$core dx] * [$core dy] / double($dbu * $dbu) }]
set utilization [expr { 100.0 * ([dict get $counts cell_area] + [dict get $counts tap_area] \
  + [dict get $counts macro_area]) / $core_area }]

# Write the summary
set stream [open $reports/final_summary.txt w]
puts $stream "block $block"
dict for {key value} $counts {
  puts $stream "$key $value"
}
puts $stream [format "utilization_pct %.1f" $utilization]
foreach line [concat $summary $clock_lines] {
  puts $stream $line
}
close $stream
puts [exec cat $reports/final_summary.txt]

# Save a picture of the routed block
source $script_dir/save_image.tcl
save_layout_image $build_dir/${block}_routed.png
