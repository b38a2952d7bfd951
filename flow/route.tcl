# Routing

source [file join [file dirname [info script]] level.tcl]
source_settings cts
source_settings route
source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_HOOKS) routed_repair.tcl]
read_db $results/cts.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time shift paths too, and port budgets against the built tree
set sdc_file $::env(FLOW_REPAIR_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# Route globally, then repair on routed estimates
global_route -congestion_report_file $results/route_congestion.rpt
# Cap slews for the repair alone, since weak gates on long routed nets reach 1.5 ns under the libraries' limits
set_max_transition $repair_max_slew [current_design]
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $global_setup_margin
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "Hold cells: $hold_cells added"
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# Fill the rows' gaps with decap, one-site gaps with fill to satisfy the filler
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]
set window [expr {round($decap_window * $dbu)}]
set core_box [$block getCoreArea]
set cell_area [dict create]
set decaps [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match DECAP_* $name] && [$master getName] ni $decap_cells} {
    odb::dbInst_destroy $inst
    continue
  }
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {([$box xCenter] - [$core_box xMin]) / $window}] [expr {([$box yCenter] - [$core_box yMin]) / $window}]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match DECAP_* $name]} {
    dict lappend decaps $key [list [$box yMin] [$box xMin] $inst $area]
  } else {
    if {[dict exists $cell_area $key]} {
      set area [expr {[dict get $cell_area $key] + $area}]
    }
    dict set cell_area $key $area
  }
}

# Thin the decap in each window that holds logic to its share, spread evenly over the window's rows.
# Windows without logic keep the decap that fills their rows, in place of plain fill: it adds supply
# capacitance and more Activ and GatPoly than fill cells (37.7% and 30.2% of a decap_8 against 28.1% and
# 27.6% of a fill_8), at 0.79 nW of leakage a decap_8 at the typical corner by the cells' library.
set report [open $results/decap.rpt w]
puts $report "# Decap by window of $decap_window um, written by flow/route.tcl"
puts $report "# window_x window_y cell_area_um2 decap_area_um2 share"
set total_cells 0.0
set total_decap 0.0
set least_share 1.0
set bare_windows 0
foreach key [lsort [dict keys $cell_area]] {
  set area [dict get $cell_area $key]
  set total_cells [expr {$total_cells + $area}]
  set kept 0.0
  if {[dict exists $decaps $key]} {
    set candidates [lsort -integer -index 1 [lsort -integer -index 0 [dict get $decaps $key]]]
    set available 0.0
    foreach candidate $candidates {
      set available [expr {$available + [lindex $candidate 3]}]
    }
    set ratio [expr {min(1.0, $decap_share * $area / $available)}]
    set credit 1.0
    foreach candidate $candidates {
      lassign $candidate y x inst size
      set credit [expr {$credit + $ratio}]
      if {$credit >= 1.0} {
        set credit [expr {$credit - 1.0}]
        set kept [expr {$kept + $size}]
      } else {
        odb::dbInst_destroy $inst
      }
    }
  }
  set share [expr {$kept / $area}]
  set least_share [expr {min($least_share, $share)}]
  if {$kept == 0.0} {
    incr bare_windows
  }
  set total_decap [expr {$total_decap + $kept}]
  puts $report [format "%d %d %.1f %.1f %.4f" {*}$key $area $kept $share]
}
set decap_total_share [expr {$total_decap / $total_cells}]
puts $report [format "total cell_area_um2 %.1f decap_area_um2 %.1f share %.4f least_window_share %.4f bare_windows %d" \
  $total_cells $total_decap $decap_total_share $least_share $bare_windows]
close $report
puts [format "Decap: %.0f um2, %.2f%% of %.0f um2 of cells, least window %.2f%%, %d windows without" \
  $total_decap [expr {100 * $decap_total_share}] $total_cells [expr {100 * $least_share}] $bare_windows]
global_connect
check_placement

# Route in detail on Metal2 to Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $results/route_drc.rpt
check_placement

# Repair timing and limits on extracted wires, with margin for the sign-off's larger capacitance
set cells_before [llength [$block getInsts]]
routed_repair $routed_setup_margin $hold_margin $platform_dir/rcx_patterns.rules \
  [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $results/route_drc.rpt]
set routed_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "Routed repair: $routed_cells cells added"

# Repair antennas left by detailed routing, then route the change
set antennas [check_antennas -report_file $results/route_antenna.rpt]
puts "Antenna violations after detailed routing: $antennas"
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $results/route_drc.rpt
  set antennas [check_antennas -report_file $results/route_antenna.rpt]
  puts "Antenna violations after repair: $antennas"
}

# Count router violations
set handle [open $results/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
puts "Router violations: $drc_count"

# Report timing on extracted wires
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
source [file join [file dirname [info script]] summary.tcl]
write_summary route hold_cells_added $hold_cells routed_repair_cells_added $routed_cells decap_share [format %.4f $decap_total_share] \
  router_violations $drc_count antenna_violations $antennas

# Save routed design
write_db $results/route.odb
write_def $results/route.def
