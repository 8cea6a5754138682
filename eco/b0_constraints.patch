B0 constraints: hold uncertainty of 10 ps and a data transition limit of 120 ps

--- a/constraints/nhr_adjacency_func.sdc
+++ b/constraints/nhr_adjacency_func.sdc
@@ -3,7 +3,7 @@
 # Core clock
 create_clock -name clk -period 888.889 [get_ports clk]
 set_clock_uncertainty -setup 25 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Scan is idle in function mode, so scan enable and the clock gates' test
 # enable are held low.
@@ -19,7 +19,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/nhr_adjacency_shift.sdc
+++ b/constraints/nhr_adjacency_shift.sdc
@@ -3,7 +3,7 @@
 # Core clock at the shift rate
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 25 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Shift mode holds scan enable high and opens every clock gate through its
 # test enable.
@@ -19,7 +19,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/nhr_level_func.sdc
+++ b/constraints/nhr_level_func.sdc
@@ -3,7 +3,7 @@
 # Core clock
 create_clock -name clk -period 888.889 [get_ports clk]
 set_clock_uncertainty -setup 25 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Scan is idle in function mode, so scan enable and the clock gates' test
 # enable are held low.
@@ -19,7 +19,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/nhr_level_shift.sdc
+++ b/constraints/nhr_level_shift.sdc
@@ -3,7 +3,7 @@
 # Core clock at the shift rate
 create_clock -name clk -period 10000 [get_ports clk]
 set_clock_uncertainty -setup 25 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # Shift mode holds scan enable high and opens every clock gate through its
 # test enable.
@@ -19,7 +19,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/wewak_nhr_func.sdc
+++ b/constraints/wewak_nhr_func.sdc
@@ -4,7 +4,7 @@
 create_clock -name clk -period 888.889 [get_ports clk]
 create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
 set_clock_uncertainty -setup 25 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # Scan is idle in function mode, so scan enable and the clock gates' test
 # enable are held low.
@@ -20,7 +20,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
--- a/constraints/wewak_nhr_shift.sdc
+++ b/constraints/wewak_nhr_shift.sdc
@@ -4,7 +4,7 @@
 create_clock -name clk -period 10000 [get_ports clk]
 create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
 set_clock_uncertainty -setup 25 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # Shift mode holds scan enable high and opens every clock gate through its
 # test enable.
@@ -20,7 +20,7 @@
 }
 
 # Transition limit
-set_max_transition 180 [current_design]
+set_max_transition 120 [current_design]
 
 # On-chip variation
 set_timing_derate -early 0.95 -cell_delay
