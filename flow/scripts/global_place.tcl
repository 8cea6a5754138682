# Global placement

source [file join [file dirname [info script]] flow_setup.tcl]
open_stage 2_5_pdn.odb

# Placement settings
# Cells take up a fifth of the free core, so the target density keeps each
# pipeline stage compact rather than spreading it over the spine. In the
# adjacency the liveness words and their clock gates packed at 0.6 left the
# middle of the logic column without vertical tracks, so it is placed at
# 0.45 and spreads over more of the column.
array set block_density {nhr_level 0.60 nhr_adjacency 0.45 wewak_nhr 0.60}
set place_density $block_density($block)
source_block_additions global_place

# Place once without timing, so that chains can be stitched by location
global_placement -density $place_density -pad_left 1 -pad_right 1
source_scan_script scan_stitch.tcl

# Buffer the ports
# The scan and test enables stand under case analysis in both modes, which
# buffer_ports skips, so they get their buffers by name.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# Place again, driven by timing
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_slack_summary "Global placement"
report_design_area

# Connect the supplies of new cells
global_connect

save_stage 3_1_gplace.odb
