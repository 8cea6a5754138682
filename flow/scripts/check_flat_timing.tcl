# Flat timing of the top with its partitions

source $::env(FLAT_SETTINGS)
source [file join [file dirname [info script]] strict_sdc.tcl]
source [file join [file dirname [info script]] check_clock_latency.tcl]
file mkdir $out_dir
set results [open $out_dir/results.txt w]

proc record { key value } {
  global results
  puts $results "$key $value"
  flush $results
  puts "flat_timing: $key $value"
}

# Read the cell and macro views of the corner
foreach file $liberty_files {
  read_liberty $file
}

# Link the netlists into one design
foreach file $netlists {
  read_verilog $file
}
link_design $top
foreach {module expected} $expected_copies {
  record copies_$module [llength [get_cells -quiet -filter "ref_name == $module" *]]
}
record leaf_cells [llength [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]]

# Read the parasitics of each block
# A partition's file is read once for every copy, under its instance path.
foreach {path file} $spef_files {
  if { $path eq "" } {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
if { [llength $spef_files] > 0 } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set stream [open $out_dir/annotation.txt w]
  puts $stream $annotation
  close $stream

  # Count drivers without parasitics
  # A port or pin that drives no load has no net in a SPEF file, so it is
  # left out.
  set unannotated 0
  set unloaded 0
  set section ""
  foreach line [split $annotation "\n"] {
    if { [regexp -nocase {^Found [0-9]+ (partially )?unannotated} $line -> partial] } {
      set section [expr { $partial eq "" ? "none" : "partial" }]
      continue
    }
    set name [string trim $line]
    if { $name eq "" || $section eq "" } {
      continue
    }
    if { [get_ports -quiet $name] ne "" } {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 } {
      incr unloaded
      continue
    }
    incr unannotated
  }
  if { $section eq "" } {
    set unannotated unparsed
  }
  record unannotated_nets $unannotated
  record unloaded_drivers $unloaded
} else {
  record unannotated_nets none
}

# Read the constraints of the mode
# OpenSTA disables the CLK to GCLK arc of an ICG whose SE pin is held high,
# so with test_mode at 1 no edge reaches a register behind a gate, and the
# SDC's budget references would come from the ungated registers alone. The
# case analysis on the released ports is dropped while the SDC is read.
# They are static while the chains shift, so they get no input delay.
if { $propagated } {
  set ::clock_tree_built 1
}
set ::released_found {}
rename ::sta::set_case_analysis_cmd ::sta::set_case_analysis_as_written
proc ::sta::set_case_analysis_cmd { pin value } {
  set name [get_full_name $pin]
  if { [lsearch -exact $::released_ports $name] >= 0 } {
    lappend ::released_found $name
    return
  }
  ::sta::set_case_analysis_as_written $pin $value
}
set status [catch { read_constraints $sdc_file } result]
rename ::sta::set_case_analysis_cmd ""
rename ::sta::set_case_analysis_as_written ::sta::set_case_analysis_cmd
if { $status } {
  error $result
}
foreach port $released_ports {
  if { [lsearch -exact $::released_found $port] < 0 } {
    error "$sdc_file holds no case analysis on $port, so there is nothing to release"
  }
  puts "flat_timing: case analysis on $port left out"
}

# Derate the macros as the partitions do
# The SRAM macros have a typical view only, so they take 10% at every
# corner instead of 5%.
set macro_instances [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram_*" *]
record macro_instances [llength $macro_instances]
if { [llength $macro_instances] > 0 } {
  set macro_cells [get_lib_cells -quiet */fakeram_*]
  if { [llength $macro_cells] == 0 } {
    error "SRAM macros are linked but no fakeram library cell was found"
  }
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
  record derated_macro_cells [llength $macro_cells]
} else {
  record derated_macro_cells 0
}

# Report the slack of one analysis
proc report_slack { label side } {
  set worst [sta::worst_slack $side]
  if { abs($worst) > 1e20 } {
    record ${label}_worst_ps none
    record ${label}_tns_ps 0
    record ${label}_violators 0
    return
  }
  set violators [llength [find_timing_paths -path_delay [string range $side 1 end] -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  record ${label}_worst_ps [format %.1f $worst]
  record ${label}_tns_ps [format %.1f [sta::total_negative_slack $side]]
  record ${label}_violators $violators
}

# Report setup and hold
report_slack setup -max
report_slack hold -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out_dir/hold.rpt

# Measure clock insertion at every sink
set clock_names {}
foreach row [measure_clock_sinks $out_dir/clock_sinks.tsv $propagated] {
  lassign $row name count macros timed earliest latest
  lappend clock_names $name
  record clock_${name}_sinks $count
  record clock_${name}_macro_sinks $macros
  if { $timed > 0 } {
    record clock_${name}_timed_sinks $timed
    record clock_${name}_latency_min_ps [format %.1f $earliest]
    record clock_${name}_latency_max_ps [format %.1f $latest]
  }
}
record clock_names [join $clock_names ,]
record clock_tree [expr { $propagated ? "propagated" : "ideal" }]

# Report hold with the B0 uncertainty
set_clock_uncertainty -hold $b0_hold_uncertainty [all_clocks]
report_slack b0_hold -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $out_dir/hold_b0.rpt

record complete 1
close $results
