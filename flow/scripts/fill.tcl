# Filler cells

source [file join [file dirname [info script]] flow_setup.tcl]
read_views slow
# Blocks whose second repair round is a stage of its own leave its result
# beside the first round's (Makefile, SPLIT_REPAIR)
if { [info exists ::env(REPAIR_STAGES)] && $::env(REPAIR_STAGES) == 2 } {
  read_db $build_dir/5_3_route_repair2.odb
} else {
  read_db $build_dir/5_3_route_repair.odb
}

# Fill every gap in the rows
# Only the plain fillers are used, in each threshold flavour, because decap
# cells placed after routing can break spacing to the wires. The taps stay.
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose

# Connect the supplies of the fillers
global_connect

save_stage 5_4_fill.odb
