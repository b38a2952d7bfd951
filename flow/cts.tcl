# Clock tree and timing repair

source [file join [file dirname [info script]] level.tcl]
source_settings cts
source [file join [file dirname [info script]] common.tcl]
read_db $results/stitched.odb
set block [ord::get_db_block]

# Time shift paths too, so that hold repair reaches the chains
set sdc_file $::env(FLOW_REPAIR_SDC)
source [file join [file dirname [info script]] constraints.tcl]

# Name each port's net after its port
# Scan stitching joins the scan inputs to nets of their own names, which a netlist then shows as an assign that
# leaves the port unread and its buffer undriven.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[llength [$net getBTerms]] == 1 && [$block findNet [$bterm getName]] eq "NULL"} {
    $net rename [$bterm getName]
  }
}

# Buffer every port, so that no port meets logic unbuffered
buffer_ports -inputs -outputs
detailed_placement

# Estimate wires by the extraction rules, so that the tree is balanced on the delays that the routed clock
# nets will have. On the stock wire values the tree read 159 ps of skew by its own estimate and 0.349 ns once
# routed and extracted, with the far corners' branches late; balanced on the rules it read 0.191 ns once routed.
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Build trees at the cells' fanout limit, skew bounded
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Reread constraints so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Check that every SRAM clock pin hangs on the register tree
# The tree builder gives each SRAM a leaf buffer of the register tree. Its arrival must lie within the
# registers' spread plus the skew bound, or the SRAM sits on a tree of its own.
set register_pins [all_registers -clock clk -edge_triggered -clock_pins]
set register_arrivals {}
foreach pin $register_pins {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  lappend register_arrivals [get_property $pin arrival_max_rise]
}
set register_arrivals [lsort -real $register_arrivals]
set earliest [lindex $register_arrivals 0]
set latest [lindex $register_arrivals end]
set sram_report [open $results/cts_sram_clocks.rpt w]
puts $sram_report [format "clk registers: %d clock pins, arrival %.3f to %.3f ns" [llength $register_arrivals] $earliest $latest]
set off_tree 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins "[$inst getName]/A_CLK"]
  set arrival [get_property $pin arrival_max_rise]
  set driver [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
  puts $sram_report [format "%s: arrival %.3f ns, driver %s" [$inst getName] $arrival [$driver getName]]
  if {$arrival < $earliest - $cts_max_skew || $arrival > $latest + $cts_max_skew} {
    incr off_tree
  }
}
close $sram_report
puts "SRAM clocks: [expr {$off_tree == 0 ? {on the register tree} : "$off_tree outside the registers' arrivals"}]"
if {$off_tree > 0} {
  error "SRAM clock pins are clocked apart from the registers, see $results/cts_sram_clocks.rpt"
}

# Repair setup
repair_timing -setup

# Repair hold at both corners, with margin for the SRAM inputs
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
puts "Hold cells: $hold_cells added"
detailed_placement
check_placement
check_constraints $results/cts_check_setup.rpt

# Report setup, hold and skew
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $results/cts_hold.rpt
report_design_area
source [file join [file dirname [info script]] summary.tcl]
write_summary cts hold_cells_added $hold_cells

# Save clock tree
write_db $results/cts.odb
write_def $results/cts.def
