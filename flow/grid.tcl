# Power grid and spares

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] level.tcl]
source_settings grid
read_db $results/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
  -offset [expr {$topmetal1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch \
  -offset [expr {$topmetal2_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Define SRAM grid over the Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -halo 0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
  -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build grid
pdngen

# Find ring sides and straps of each rail
set core_box [$block getCoreArea]
set core_west [$core_box xMin]
set core_east [$core_box xMax]
set core_south [$core_box yMin]
set core_north [$core_box yMax]
set tap_layer [[[ord::get_db] getTech] findLayer TopMetal2]
set sources [dict create]
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  set sides {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && ([$box xMax] < $core_west || [$box xMin] > $core_east)} {
        lappend sides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {$layer eq "TopMetal2" && [$box yMin] > $core_south && [$box yMax] < $core_north} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $sides] != 2} {
    error "$rail ring has [llength $sides] east and west sides"
  }
  set straps [lsort -integer -index 1 $straps]

  # Tap each side where straps at a sixth, half and five sixths of the core cross it
  set pin_index 0
  foreach side $sides {
    lassign $side side_x0 side_y0 side_x1 side_y1
    for {set tap 0} {$tap < $taps_per_edge} {incr tap} {
      set target [expr {$core_south + ($core_north - $core_south) * (2 * $tap + 1) / (2.0 * $taps_per_edge)}]
      set best {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 > $side_x0 || $x1 < $side_x1} {
          continue
        }
        set distance [expr {abs(($y0 + $y1) / 2.0 - $target)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $strap]
        }
      }
      if {$best eq ""} {
        error "$rail has no TopMetal2 strap across its ring side at x [expr {$side_x0 / double($dbu)}]"
      }
      lassign [lindex $best 1] x0 y0 x1 y1
      set bterm [odb::dbBTerm_create $net ${rail}_tap$pin_index]
      $bterm setSigType [$net getSigType]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $tap_layer $side_x0 $y0 $side_x1 $y1
      $bpin setPlacementStatus FIRM
      dict lappend sources $rail [list [expr {($side_x0 + $side_x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      incr pin_index
    }
  }
}

# Write tap points for the IR analysis
set toml [open $results/power_sources.toml w]
puts $toml "# Supply taps of trigger_summary, written by flow/grid.tcl from the built grid; do not edit"
puts $toml "\[power\]"
foreach rail {VDD VSS} {
  set points {}
  foreach point [dict get $sources $rail] {
    lappend points [format {["TopMetal2", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$rail = \[[join $points {, }]\]"
  puts "Taps $rail: [dict get $sources $rail]"
}
close $toml

# Check supply nets
foreach rail {VDD VSS} {
  check_power_grid -net $rail -floorplanning
}

# Place spares
source [file join [file dirname [info script]] spares.tcl]

# Save grid
write_db $results/grid.odb
write_def $results/grid.def
