# Final netlist for the scan shift simulation

source [file dirname [info script]]/flow_setup.tcl

# Read the final database
read_views slow
read_db $build_dir/final.odb

# Write the netlist as the final stage writes final.v
write_verilog $::env(SCAN_NETLIST)
puts "Wrote $::env(SCAN_NETLIST) from $build_dir/final.odb"
