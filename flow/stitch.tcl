# Scan stitching, repair and reports

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] level.tcl]
source_settings place
read_db $results/place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source [file join [file dirname [info script]] constraints.tcl]

# Sort scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SCD] == "NULL" || [string match spare_* $name]} {
    continue
  }
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop $name is reached by [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
}

# Order flops in a serpentine over bands of the core
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $row $x $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

# Tell a synchronizer's first stage by its data from another clock
proc first_stage {inst clock} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    foreach start_clock [get_property $start clocks] {
      if {[get_name $start_clock] ne $clock} {
        return 1
      }
    }
  }
  return 0
}

# End each chain on its west end, nearer the scan ports
proc west_end {chain} {
  set first_x [lindex [[lindex $chain 0] getLocation] 0]
  set last_x [lindex [[lindex $chain end] getLocation] 0]
  if {$last_x > $first_x} {
    return [lreverse $chain]
  }
  return $chain
}

# Cut each domain into chains of equal length
set chains {}
set band [expr {round(40 * $dbu)}]
foreach {clock count} [list clk $chain_count_core ring_clk $chain_count_ring] {
  set flops [serpentine [dict get $domains $clock] $band]
  set total [llength $flops]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set chain [west_end [lrange $flops $first $last]]

    # Keep first stages off the chain's end
    set tail [expr {[llength $chain] - 1}]
    while {[first_stage [lindex $chain $tail] $clock]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 $tail-1] [lrange $chain $tail+1 end] [list [lindex $chain $tail]]]
    }
    lappend chains [list $clock $chain]
  }
}

# Drop a scan output's placeholder driver
proc free_port {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net != "NULL"} {
    $bterm disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi} && [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {$::drop_scan_placeholders} {
      drop_placeholder_buffers $net
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# Remove buffers that drive nothing but a freed port's net, and tie cells left without loads
proc drop_placeholder_buffers {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[lindex $iterms 0] getIoType] ne "OUTPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input eq "NULL"} {
    return
  }
  set loads [$input getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    odb::dbInst_destroy [[lindex $loads 0] getInst]
    odb::dbNet_destroy $input
  }
}

# Stitch chains from scan_in to scan_out
set list_file [open $results/scan_chains.txt w]
puts $list_file "# Scan chains of trigger_summary, written by flow/stitch.tcl; do not edit"
puts $list_file "# chain clock length, then flops from scan_in to scan_out"
set index 0
foreach item $chains {
  lassign $item clock chain
  set scan_in [free_port $block "scan_in\[$index\]"]
  set previous [odb::dbNet_create $block scan_chain_$index]
  $scan_in connect $previous
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set scan_out [free_port $block "scan_out\[$index\]"]
  $scan_out connect $previous
  puts $list_file "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $list_file "  [$inst getName]"
  }
  puts "Chain $index on $clock: [llength $chain] flops"
  incr index
}
close $list_file

# Buffer scan enable and chain wires, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_constraints $results/stitch_check_setup.rpt

# Report timing at the slow corner against the stage's target
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/stitch_timing.rpt
set worst [sta::worst_slack -max]
if {$worst < $setup_target} {
  puts [format "Setup target: missed, worst slack %.3f ns against %.2f ns" $worst $setup_target]
} else {
  puts [format "Setup target: met, worst slack %.3f ns against %.2f ns" $worst $setup_target]
}
report_design_area

# Estimate congestion
global_route -congestion_report_file $results/congestion.rpt -allow_congestion -verbose

# Save stitched design
write_db $results/stitched.odb
write_def $results/stitched.def
write_verilog $results/stitched.v
