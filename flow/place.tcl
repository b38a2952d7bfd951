# Placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] level.tcl]
source_settings place
read_db $results/grid.odb
set block [ord::get_db_block]
source [file join [file dirname [info script]] constraints.tcl]
check_constraints $results/place_check_setup.rpt

# Find channels between SRAM rows, above the south channel, across the columns of the field
set core_box [$block getCoreArea]
set edges {}
set field_x0 [$core_box xMax]
set field_x1 [$core_box xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend edges [list [$box yMin] [$box yMax]]
    set field_x0 [expr {min($field_x0, [$box xMin])}]
    set field_x1 [expr {max($field_x1, [$box xMax])}]
  }
}
set edges [lsort -integer -index 0 $edges]
set channels {}
set reach [lindex $edges 0 1]
foreach edge [lrange $edges 1 end] {
  lassign $edge bottom top
  if {$bottom - $reach > 40 * [$block getDefUnits]} {
    lappend channels [list $reach $bottom]
  }
  set reach [expr {max($reach, $top)}]
}

# Thin out logic there while placing, since both rows' pins need the channel's tracks
set blockages {}
foreach channel $channels {
  set blockage [odb::dbBlockage_create $block $field_x0 [lindex $channel 0] $field_x1 [lindex $channel 1]]
  $blockage setMaxDensity $channel_density
  lappend blockages $blockage
}
puts "Channels thinned to $channel_density%: [llength $blockages]"

# Keep the read select of the banks behind the first SRAM row in the channel south of that row
source [file join [file dirname [info script]] select_region.tcl]

# Place timing driven at the slow corner
global_placement -timing_driven -density $place_density
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
pull_select_into_region
source [file join [file dirname [info script]] bank_registers.tcl]
pull_bank_registers
pull_gate_groups

# Repair slew, load and setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# Check SRAMs: inside the core, on the grid, R0 or MX, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} {
    error "SRAM $name is in [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "SRAM $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "SRAM $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAMs $name and [$other getName] overlap"
    }
  }
}
puts "SRAMs: [llength $macros] legal"

# Check supply of every cell
foreach rail {VDD VSS} {
  check_power_grid -net $rail
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "$unpowered supply pins are unconnected"
}

# Report timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_timing.rpt

# Save placement
write_db $results/place.odb
write_def $results/place.def
