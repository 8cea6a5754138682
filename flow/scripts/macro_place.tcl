# Macro placement

source [file join [file dirname [info script]] flow_setup.tcl]
open_stage 2_1_floorplan.odb

set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]
set core [$chip_block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[core_site] getHeight]]

# Read the M4 track grid, where the macro pins must land
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$chip_block findTrackGrid $m4]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [ord::dbu_to_microns $track_origin]
set track_step [ord::dbu_to_microns $track_step]

# Return the height of a macro pin centre above the macro's bottom edge
proc pin_centre { master } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$mterm getBBox]
    return [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  utl::error FLW 201 "Macro [$master getName] has no signal pin."
}

# Return the row-grid height nearest to y, searching in one direction,
# at which the macro's pins lie on M4 tracks
proc on_track { master y direction } {
  global row_height track_origin track_step
  set centre [pin_centre $master]
  set row [expr { $direction > 0 ? int(ceil($y / $row_height - 1e-6)) : int(floor($y / $row_height + 1e-6)) }]
  for { set step 0 } { $step < 64 } { incr step } {
    set candidate [expr { $row * $row_height }]
    set offset [expr { fmod($candidate + $centre - $track_origin, $track_step) }]
    if { $offset < 1e-4 || $track_step - $offset < 1e-4 } {
      return [expr { round($candidate * 1000) / 1000.0 }]
    }
    incr row $direction
  }
  utl::error FLW 202 "No on-track position for [$master getName] near $y um."
}

if { $block eq "wewak_nhr" } {
  # Place the partitions in chain order, unmirrored
  # Each partition takes its chain on the west edge and passes it on at the
  # east edge, so the chain runs straight across every channel.
  lassign [partition_columns [partition_chain_order]] columns partitions_east
  set y [dict get $top_plan south_strip]
  foreach column $columns {
    lassign $column name x
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$chip_block findInst $name] setPlacementStatus LOCKED
    puts [format "Macros: %-16s %-14s (%8.3f, %8.3f) R0" $name \
      [[[$chip_block findInst $name] getMaster] getName] $x $y]
  }
} else {
  # Find the macros and their lane and bank
  # Group banks (256x64) stand in a column on the west edge and slot banks
  # (256x128) on the east edge of a level. The adjacency's 256x128 banks
  # stand on its west edge. West columns are mirrored so that their pins,
  # which sit on the macro's left edge, face the logic.
  set columns {}
  foreach inst [$chip_block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set name [$inst getName]
    if { ![regexp {lane([01])\D.*bank([01])} $name -> lane bank] } {
      utl::error FLW 203 "Macro $name does not name its lane and bank."
    }
    if { $block eq "nhr_level" && [$master getName] eq "fakeram_256x128" } {
      set side east
    } else {
      set side west
    }
    dict lappend columns $side [list $lane $bank $inst]
  }

  # Stack each column from both ends
  # Lane 0 fills the column upwards from the south edge, bank 0 first, and
  # lane 1 fills it downwards from the north edge, bank 0 first, so the two
  # lanes are mirror images about the middle of the partition.
  set placed {}
  dict for {side entries} $columns {
    set south_top $core_y0
    set north_bottom $core_y1
    foreach entry [lsort -index 0 [lsort -index 1 $entries]] {
      lassign $entry lane bank inst
      set master [$inst getMaster]
      set width [ord::dbu_to_microns [$master getWidth]]
      set height [ord::dbu_to_microns [$master getHeight]]
      if { $side eq "west" } {
        set x $core_x0
        set orient MY
      } else {
        set x [expr { $core_x1 - $width }]
        set orient R0
      }
      if { $lane == 0 } {
        set y [on_track $master $south_top 1]
        set south_top [expr { $y + $height }]
      } else {
        set y [on_track $master [expr { $north_bottom - $height }] -1]
        set north_bottom $y
      }
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
      $inst setPlacementStatus LOCKED
      lappend placed [format "%-36s %-16s %-5s lane %d bank %d  (%8.3f, %8.3f) %s" \
        [$inst getName] [$master getName] $side $lane $bank $x $y $orient]
    }
    if { $south_top > $north_bottom } {
      utl::error FLW 204 "The $side macro column does not fit in the core height."
    }
    puts [format "Macros: %s column leaves %.2f um between the lanes" $side [expr { $north_bottom - $south_top }]]
  }
  foreach line [lsort $placed] {
    puts "Macros: $line"
  }
}

source_block_additions macro_place

save_stage 2_2_macros.odb
