# Shared opening of the fill stage's flavour steps

# Open the filled block at the slow and fast corners in function mode
# The wires are those of the last extraction: the second repair round's
# where it is a stage of its own (Makefile, SPLIT_REPAIR), else the first
# round's, as in the B0 ECO; flavour swaps and fill since then keep them.
proc open_filled_block { label } {
  global build_dir project_root block
  set routed 5_3_route_repair
  if { [info exists ::env(REPAIR_STAGES)] && $::env(REPAIR_STAGES) == 2 } {
    set routed 5_3_route_repair2
  }
  read_views {slow fast}
  read_db $build_dir/5_4_fill.odb
  set_parasitics_model
  foreach role {slow fast} {
    read_spef -corner $role $build_dir/$routed.spef
  }
  set ::clock_tree_built 1
  read_constraints $project_root/constraints/${block}_func.sdc
  report_corner_slacks "$label, before"
}
