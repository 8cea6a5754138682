# Timing repair after the clock tree

source [file join [file dirname [info script]] flow_setup.tcl]
source $script_dir/route_setup.tcl

# Read the constraints again with the tree built
# Clocks are then propagated and the port budgets count from the mean
# register arrival at each corner, chosen on the placement parasitics.
open_timed_stage 4_1_cts.odb func {slow fast} placement
report_slack_summary "After the clock tree"
report_corner_slacks "After the clock tree"

# Repair transition and capacitance of the new nets
repair_design -slew_margin 17 -cap_margin 10

# Repair setup, then hold with the uncertainty of the first build as margin
# Hold repair may use up to 40% more cells than the block has. The SRAM
# inputs alone need about 50 ps of hold at every corner.
repair_timing -setup -setup_margin 0 -repair_tns 100
report_slack_summary "After setup repair"
repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 40
report_slack_summary "After hold repair"
puts [format "Hold: worst slack %.1f ps" [sta::worst_slack -min]]

# Legalize the repairs
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_slack_summary "After legalization"
report_corner_slacks "After post-tree repair"
report_design_area
check_placement -verbose

# Connect the supplies of new cells
global_connect

save_stage 4_2_repair.odb
