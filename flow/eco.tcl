# Timing ECO on the routed design

source [file join [file dirname [info script]] level.tcl]
source_settings cts
source_settings route
source_settings eco
source [file join [file dirname [info script]] common.tcl]
source [file join $::env(FLOW_HOOKS) routed_repair.tcl]
source [file join [file dirname [info script]] rc_rules.tcl]
read_db $results/route.odb
set block [ord::get_db_block]

# Time shift paths too, and port budgets against the built tree
set sdc_file $::env(FLOW_REPAIR_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# Write the rules at the sign-off's maximum and minimum capacitance
set rules_max $results/eco_max.rules
set rules_min $results/eco_min.rules
write_scaled_rules $platform_dir/rcx_patterns.rules $rules_max $rc_max_factor
write_scaled_rules $platform_dir/rcx_patterns.rules $rules_min $rc_min_factor

# Time setup at the slow corner on maximum, hold at the fast corner on minimum capacitance
proc time_as_signoff {label} {
  foreach {corner rules} [list slow $::rules_max fast $::rules_min] {
    extract_parasitics -ext_model_file $rules
    write_spef $::results/eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/eco_$corner.spef
  }
  set setup [corner_slack slow max]
  set hold [corner_slack fast min]
  puts "ECO $label: setup slack $setup ns at slow, hold slack $hold ns at fast"
  return [list $setup $hold]
}
source [file join [file dirname [info script]] summary.tcl]
lassign [time_as_signoff before] setup_before hold_before

# Buffer each port that meets logic directly, where repairs split its net after the port buffer
# Hold repair may have sized a port buffer to a delay cell, and a port's net may hold antenna diodes.
global_route -start_incremental
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master ne $antenna_diode && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net
    incr port_buffers
  }
}

# Buffer each SRAM output whose extracted load reaches a share of its views' limit
# A routed repair round that mends such a pin is undone when it costs slack elsewhere: one run left a
# frame-store bank's A_DOUT[10] at 69.3 fF against 64 fF, which the sign-off's electrical check failed.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set timing_net [get_nets -quiet [$net getName]]
    if {[llength $timing_net] != 1} {
      error "no timing net for [$net getName] at [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set load [get_property $timing_net capacitance]
    if {$load > $sram_output_load_share * $sram_output_load_limit} {
      insert_buffer -net [$net getName] -buffer_cell $sram_output_buffer -buffer_name sram_out_buffer -net_name sram_out_net
      incr sram_buffers
      puts [format "SRAM output buffer: %s/%s, %.1f fF against %.1f fF" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {1000 * $load}] [expr {1000 * $sram_output_load_limit}]]
    }
  }
}
detailed_placement
global_route -end_incremental
puts "Port buffers: $port_buffers added"
puts "SRAM output buffers: $sram_buffers added"

# Fill the rows' gaps with plain fill cells, so that each repair round can fill the rows again after it
# The rows hold only decap so far, whose smallest cell leaves one- to three-site gaps that no filler could close.
filler_placement -prefix FILLER_ $fill_cells
global_connect

# Count instances other than fill cells
proc logic_cells {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Repair setup and limits on maximum capacitance, then hold on minimum, routing each change
set cells_before [logic_cells $block]
file delete -force $results/eco_drc.rpt
set route_args [list -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $results/eco_drc.rpt]
routed_repair $eco_setup_margin $hold_margin $rules_max $route_args -skip_hold
lassign [time_as_signoff "after setup repair"] setup_after hold_after
if {$hold_after < $hold_margin} {
  routed_repair 0 $hold_margin $rules_min $route_args
  lassign [time_as_signoff "after hold repair"] setup_after hold_after
}
set eco_cells [expr {[logic_cells $block] - $cells_before}]
puts "ECO: $eco_cells cells added"

# Repair antennas left by the new routes
set antennas [check_antennas -report_file $results/eco_antenna.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route {*}$route_args
  set antennas [check_antennas -report_file $results/eco_antenna.rpt]
}
puts "Antenna violations: $antennas"

# Count router violations
set drc_count 0
if {[file exists $results/eco_drc.rpt]} {
  set handle [open $results/eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router violations: $drc_count"
check_placement

# Report timing on the sign-off's parasitics
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
write_summary eco eco_cells_added $eco_cells setup_before_ns $setup_before hold_before_ns $hold_before \
  router_violations $drc_count antenna_violations $antennas

# Save repaired design
write_db $results/eco.odb
write_def $results/eco.def
