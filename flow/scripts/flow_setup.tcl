# Flow setup shared by the stages

set block $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set project_root $::env(PROJECT_ROOT)
set script_dir [file normalize [file dirname [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set partitions {nhr_level nhr_adjacency}
file mkdir $build_dir/reports

source $script_dir/strict_sdc.tcl
source $platform_dir/liberty_suppressions.tcl

# Source a block's own additions to a stage, where it has them
# They stand in flow/BLOCK/STAGE.tcl and run at the point of the stage that
# calls this, so a change to one block's additions reruns only that block.
proc source_block_additions { stage } {
  global project_root block
  set path [file join $project_root flow $block $stage.tcl]
  if { [file exists $path] } {
    puts "Sourcing $path"
    uplevel #0 [list source $path]
  }
}

# Scan chains of each block
# The top's chains are two in clk and one in apb_pclk.
array set chain_counts {nhr_level 5 nhr_adjacency 5 wewak_nhr 3}
set ::scan_chains $chain_counts($block)
set ::scan_chain_file $build_dir/scan_chains.json
if { $block eq "wewak_nhr" } {
  set ::scan_clock_domains {clk clk apb_pclk}
  set ::scan_chain_clocks $::scan_clock_domains
}

# Threshold voltage flavours, LVT first
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}

# Corners by role
array set corner_tag {slow SS typical TT fast FF}

# Cells that the resizer must not use
# Scan flip-flops and clock gates come only from the scan swap and the RTL,
# and DFFHQx4 has no scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Macro views
array set macro_masters {
  nhr_level {fakeram_256x64 fakeram_256x128}
  nhr_adjacency {fakeram_256x128}
  wewak_nhr {}
}

# Partition power grid, shared with pin placement
# Straps are VDD then VSS, each pair repeating at the pitch from the offset.
set grid_m5 [dict create width 0.12 spacing 0.072 pitch 5.4 offset 0.3]
set grid_m6 [dict create width 0.288 spacing 0.096 pitch 5.4 offset 0.513]

# Top floorplan
# Partitions stand in a west-to-east row in chain order between a west
# region for the ingress and an east region for the egress, with a channel
# on each side of every partition and a strip for the control logic north.
# Partition origins snap to 0.432 um in x and 8.64 um in y, the common
# multiples of the site, row and track pitches, so their pins and rows
# line up with the top's.
set top_plan [dict create west_region 15.0 channel 10.0 east_region 15.0 \
  north_strip 25.0 south_strip 8.64 x_step 0.432 y_step 8.64]

# Return the partition instances of the top in chain order
# The first partition's chain input comes from the top's own logic, and each
# next one's from the previous partition's chain output.
proc partition_chain_order {} {
  global partitions
  set chip_block [ord::get_db_block]
  set feeders {}
  foreach inst [$chip_block getInsts] {
    if { [[$inst getMaster] getName] ni $partitions } {
      continue
    }
    set feeder ""
    set net [[$inst findITerm "chain0_in\[0\]"] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $partitions } {
        set feeder [[$iterm getInst] getName]
      }
    }
    dict set feeders [$inst getName] $feeder
  }
  set order {}
  set previous ""
  while { [llength $order] < [dict size $feeders] } {
    set next ""
    dict for {name feeder} $feeders {
      if { $feeder eq $previous && $name ni $order } {
        set next $name
      }
    }
    if { $next eq "" } {
      utl::error FLW 104 "The partitions do not form one chain after [join $order {, }]."
    }
    lappend order $next
    set previous $next
  }
  return $order
}

# Return {instance x} for each partition in chain order, and the east edge
proc partition_columns { order } {
  global top_plan
  set step [dict get $top_plan x_step]
  set x [expr { [dict get $top_plan west_region] + [dict get $top_plan channel] }]
  set columns {}
  foreach name $order {
    set x [expr { ceil($x / $step - 1e-6) * $step }]
    set master [[[ord::get_db_block] findInst $name] getMaster]
    lappend columns [list $name $x]
    set x [expr { $x + [ord::dbu_to_microns [$master getWidth]] + [dict get $top_plan channel] }]
  }
  return [list $columns [expr { $x - [dict get $top_plan channel] }]]
}

# Return the Liberty files of one corner
proc corner_liberty { role } {
  global lib_dir vt_names corner_tag block partitions build_dir macro_masters
  set tag $corner_tag($role)
  set files {}
  foreach vt $vt_names {
    lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*]]
  }
  set files [lsearch -all -inline -not -regexp $files {DFFHQN[HV]|_250407}]
  foreach master $macro_masters($block) {
    lappend files $lib_dir/$master.lib
  }
  if { $block eq "wewak_nhr" } {
    foreach partition $partitions {
      lappend files [file dirname $build_dir]/$partition/${partition}_$role.lib
    }
  }
  return $files
}

# Read the technology, cell and macro views
proc read_views { {roles slow} } {
  global platform_dir vt_tags block partitions build_dir macro_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master $macro_masters($block) {
    read_lef $platform_dir/lef/$master.lef
  }
  if { $block eq "wewak_nhr" } {
    foreach partition $partitions {
      read_lef [file dirname $build_dir]/$partition/$partition.lef
    }
  }
  if { [llength $roles] == 1 } {
    foreach file [corner_liberty $roles] {
      read_liberty $file
    }
  } else {
    define_corners {*}$roles
    foreach role $roles {
      foreach file [corner_liberty $role] {
        read_liberty -corner $role $file
      }
    }
  }
}

# Set wire parasitics for estimates
# Clock nets are taken on M5, whose resistance is a third of the
# platform's default clock wire.
proc set_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Time shift mode with the test enable free
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held high, so every register behind a gate would be untimed in shift mode.
# The flow releases test_mode and times it as an input at the clock edge
# instead. Sign-off reads the SDC as written.
proc free_test_mode {} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay -clock [get_clocks clk] 0 [get_ports test_mode]
}

# Open the previous stage's database with its views and constraints
proc open_stage { database {mode func} {roles slow} } {
  global build_dir block project_root dont_use_cells
  read_views $roles
  read_db $build_dir/$database
  read_constraints $project_root/constraints/${block}_$mode.sdc
  if { $mode eq "shift" } {
    free_test_mode
  }
  set_parasitics_model
  set_dont_use $dont_use_cells
}

# Find the standard cell site
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if { $site ne "NULL" } {
      return $site
    }
  }
  utl::error FLW 103 "The site asap7sc7p5t is not loaded."
}

# Save this stage's database
proc save_stage { database } {
  global build_dir
  write_db $build_dir/$database
  puts "Wrote $build_dir/$database"
}

# Source a scan script of the flow, or warn that it is missing
proc source_scan_script { name } {
  global script_dir
  set path $script_dir/$name
  if { ![file exists $path] } {
    puts "WARNING: $path does not exist, so this database has no scan."
    puts "WARNING: scan is not in place; do not sign off from this run."
    return 0
  }
  source $path
  return 1
}

# Report setup slack in ps
proc report_slack_summary { label } {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set violators [llength [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]]
  set line [format "%s: WNS %.1f ps, TNS %.1f ps, setup violators %d" $label \
    $wns $tns $violators]
  puts $line
  return $line
}
