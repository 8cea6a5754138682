# Power grid

source [file join [file dirname [info script]] flow_setup.tcl]
open_stage 2_4_taps.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if { $block ne "wewak_nhr" } {
  # Partition grid
  # M1 rails with M2 followpins, M5 and M6 straps, and the M6 straps as
  # the block's supply pins, where the top's M7 straps land.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width [dict get $grid_m5 width] \
    -spacing [dict get $grid_m5 spacing] -pitch [dict get $grid_m5 pitch] \
    -offset [dict get $grid_m5 offset]
  add_pdn_stripe -grid core -layer M6 -width [dict get $grid_m6 width] \
    -spacing [dict get $grid_m6 spacing] -pitch [dict get $grid_m6 pitch] \
    -offset [dict get $grid_m6 offset]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Macro grid
  # The core's M5 straps run across the macros, above their obstructions,
  # and join each macro's M4 supply rails.
  define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $macro_masters($block) -halo {2 2 2 2}
  add_pdn_connect -grid macros -layers {M4 M5}
} else {
  source $script_dir/top_power_grid.tcl
}

source_block_additions power_grid
pdngen

# Check the grid and every supply pin
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set chip_block [ord::get_db_block]
set floating {}
foreach inst [$chip_block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  utl::error FLW 501 "[llength $floating] supply pins are unconnected, first [lindex $floating 0]."
}

# Check that no signal pin touches a strap
set clashes 0
foreach bterm [$chip_block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      foreach net {VDD VSS} {
        foreach swire [[$chip_block findNet $net] getSWires] {
          foreach shape [$swire getWires] {
            if { [$shape isVia] || [$shape getTechLayer] ne $layer } {
              continue
            }
            if { [$shape xMin] < [$box xMax] + $spacing && [$shape xMax] > [$box xMin] - $spacing
                 && [$shape yMin] < [$box yMax] + $spacing && [$shape yMax] > [$box yMin] - $spacing } {
              puts "Pin [$bterm getName] is too close to a $net strap on [$layer getName]"
              incr clashes
            }
          }
        }
      }
    }
  }
}
if { $clashes > 0 } {
  utl::error FLW 502 "$clashes signal pins are too close to supply straps."
}
puts "Power grid: every supply pin connected, no signal pin near a strap"

save_stage 2_5_pdn.odb
