# Failing flat timing case, function mode

create_clock -name clk -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_case_analysis 0 [get_ports test_mode]
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
set_load 10 [all_outputs]
set_input_delay -clock clk 0 [get_ports {d enable}]
set_output_delay -clock clk 0 [get_ports q]
