# Delay cells of successive B0 rounds on one database
# Each B0 round starts from the previous round's database and numbers its
# delay cells from 1, so a round's names must not meet an earlier round's.
# CHECK_ROUNDS lists the round of each cell placed here: two rounds must
# place both cells, and one round twice must stop with FLW-0813.

source [file join $::env(PROJECT_ROOT) flow scripts flow_setup.tcl]
source $script_dir/route_setup.tcl
source $script_dir/eco_route.tcl
source $script_dir/b0_cells.tcl
read_views slow
read_db $::env(CHECK_DB)

set rounds [split $::env(CHECK_ROUNDS) ,]
set pins {}
set registers {}
foreach register [all_registers -edge_triggered] {
  lappend registers [get_full_name $register]
}
foreach register [lsort $registers] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $register]/D]
  if { [llength $pin] == 1 } {
    lappend pins $pin
  }
  if { [llength $pins] == [llength $rounds] } {
    break
  }
}
if { [llength $pins] != [llength $rounds] } {
  utl::error FLW 901 "Found [llength $pins] register data pins for [llength $rounds] delay cells."
}

foreach round $rounds pin $pins {
  set inst [insert_delay_cell $pin HB1xp67_ASAP7_75t_R 1]
  set driver [net_driver [[db_pin_of $pin] getNet]]
  if { $driver ne $inst } {
    utl::error FLW 902 "[get_full_name $pin] is not driven by the delay cell of round $round."
  }
  puts "B0 delay cells: round $round put [$inst getName] before [get_full_name $pin]"
}
puts "B0 delay cells: [llength $rounds] placed"
