# Readout header ECO on release 1.0's final database

source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] settings eco.tcl]
source [file join [file dirname [info script]] settings grid.tcl]
source [file join [file dirname [info script]] settings header_eco.tcl]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rc_rules.tcl]
source [file join [file dirname [info script]] summary.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the functional constraints
set sdc_file $::env(FLOW_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# Index instances by their names without the DEF escapes
set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

# Find a register by its RTL name, with or without synthesis's cell suffix
proc find_register {name} {
  set found {}
  dict for {key inst} $::inst_by_name {
    if {$key eq $name || [string first "$name\$" $key] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName] drives no net"
      }
      return $net
    }
  }
  error "[$inst getName] has no output"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the nets of the change
set target [find_register $eco_target_register]
set old_net [[$target findITerm D] getNet]
set phase_nets {}
foreach name $eco_phase_registers {
  lappend phase_nets [output_net [find_register $name]]
}
set leader_inst [find_register $eco_leader_register]
set leader_net [output_net $leader_inst]
set old_loads {}
foreach iterm [$old_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend old_loads $iterm
  }
}
puts "ECO nets: word bit [$old_net getName] with [llength $old_loads] loads, phase [lmap net $phase_nets {$net getName}],\
  leader [$leader_net getName]"

# Find the tie cell behind a net, through the buffers that repair put on the tie nets
proc tie_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::spare_tie_low} {
      return [$driver getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Collect spare groups whose gates are still tied off and drive nothing
proc free_spares {} {
  set spares [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^(spare_g\d+)_gate\d+$} [$inst getName] -> group]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set free 0
      }
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [tie_behind $net] ne "${group}_tie")} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares $group $inst
    }
  }
  return $spares
}

# Take the group nearest a point that holds every master asked for
proc nearest_spares {masters x y} {
  set best {}
  set best_distance {}
  dict for {group insts} [free_spares] {
    set chosen {}
    set left $insts
    foreach master $masters {
      set index [lsearch -exact [lmap inst $left {[$inst getMaster] getName}] $master]
      if {$index < 0} {
        set chosen {}
        break
      }
      lappend chosen [lindex $left $index]
      set left [lreplace $left $index $index]
    }
    if {$chosen eq ""} {
      continue
    }
    lassign [center [lindex $chosen 0]] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $chosen
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare group holds $masters"
  }
  return $best
}

# Place the term at the middle of the loads and the phase register
set points [list [center $target] [center [find_register [lindex $eco_phase_registers 0]]]]
foreach iterm $old_loads {
  lappend points [center [$iterm getInst]]
}
set sum_x 0
set sum_y 0
foreach point $points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
lassign [nearest_spares $eco_term_gates [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]] \
  nor_gate and_gate aoi_gate inv_gate
lassign [center $leader_inst] leader_x leader_y
set repeater [lindex [nearest_spares [list $eco_repeater] $leader_x $leader_y] 0]
set spares_used [list $nor_gate $and_gate $aoi_gate $inv_gate $repeater]
foreach inst $spares_used {
  lassign [center $inst] x y
  puts [format "ECO spare: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Time the paths through the old bit's loads, and through the new term once it is there
proc time_change {label} {
  foreach {corner rules} [list slow $::results/header_eco_max.rules fast $::results/header_eco_min.rules] {
    extract_parasitics -ext_model_file $rules
    write_spef $::results/header_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/header_eco_$corner.spef
  }
  set points {}
  foreach iterm $::old_loads {
    lappend points [list pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach net $::new_nets {
    lappend points [list net [$net getName]]
  }
  set report [open $::results/header_eco_paths_$label.rpt w]
  foreach point $points {
    lassign $point kind name
    set through [expr {$kind eq "pin" ? [get_pins $name] : [get_nets $name]}]
    foreach {corner delay} {slow max slow min fast max fast min} {
      sta::redirect_string_begin
      report_checks -corner $corner -path_delay $delay -through $through -format full_clock_expanded -digits 3
      set text [sta::redirect_string_end]
      puts $report $text
      set slack [lindex [regexp -all -inline -line {^\s*(-?\d+\.\d+)\s+slack} $text] end]
      puts [format "ECO %s: through %s %s, %s slack %s ns at %s" $label $kind $name $delay $slack $corner]
    }
  }
  close $report
}
set new_nets {}
write_scaled_rules $platform_dir/rcx_patterns.rules $results/header_eco_max.rules $rc_max_factor
write_scaled_rules $platform_dir/rcx_patterns.rules $results/header_eco_min.rules $rc_min_factor
time_change before

# Record each net's wire length before the change
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [$wire getLength]
}
set lengths_before [dict create]
foreach net [$block getNets] {
  dict set lengths_before [$net getName] [wire_length $net]
}

# Free the spares from their tie-offs
global_route -start_incremental
set touched [concat [list $old_net $leader_net] $phase_nets]
foreach inst $spares_used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set tie [$iterm getNet]
      if {[lsearch -exact $touched $tie] < 0} {
        lappend touched $tie
      }
      $iterm disconnect
    }
  }
}

# Wire the term: bit = word | (phase == HEADER0 & leader)
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  lappend ::touched $net
  lappend ::new_nets $net
  return $net
}
set leader_far [new_net eco_leader]
set upper_phase_zero [new_net eco_phase_upper_zero]
set leader_first_header [new_net eco_leader_header0]
set bit_low [new_net eco_header_bit_n]
set bit [new_net eco_header_bit]
[$repeater findITerm A] connect $leader_net
[$repeater findITerm X] connect $leader_far
[$nor_gate findITerm A] connect [lindex $phase_nets 2]
[$nor_gate findITerm B] connect [lindex $phase_nets 1]
[$nor_gate findITerm Y] connect $upper_phase_zero
[$and_gate findITerm A] connect [lindex $phase_nets 0]
[$and_gate findITerm B] connect $leader_far
[$and_gate findITerm X] connect $leader_first_header
[$aoi_gate findITerm A1] connect $upper_phase_zero
[$aoi_gate findITerm A2] connect $leader_first_header
[$aoi_gate findITerm B1] connect $old_net
[$aoi_gate findITerm Y] connect $bit_low
[$inv_gate findITerm A] connect $bit_low
[$inv_gate findITerm Y] connect $bit

# Move the old bit's loads to the new bit
foreach iterm $old_loads {
  $iterm disconnect
  $iterm connect $bit
}

# Route the touched nets again, from their pins
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $results/header_eco_drc.rpt
puts "ECO nets rerouted on purpose: [llength $touched]"

# Count router violations and antennas
set drc_count 0
if {[file exists $results/header_eco_drc.rpt]} {
  set handle [open $results/header_eco_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "Router violations: $drc_count"
set antennas [check_antennas -report_file $results/header_eco_antenna.rpt]
puts "Antenna violations: $antennas"
check_placement

# List every net whose wire changed, and the wire added
set changed_report [open $results/header_eco_nets.rpt w]
set changed 0
set added 0
foreach net [$block getNets] {
  set name [$net getName]
  set after [wire_length $net]
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  if {$after != $before || [lsearch -exact $touched $net] >= 0} {
    incr changed
    incr added [expr {$after - $before}]
    puts $changed_report [format "%s %.2f %.2f" $name [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  }
}
close $changed_report
puts [format "ECO wires: %d nets changed length or were rerouted, %.1f um of wire added" $changed [expr {double($added) / $dbu}]]

# Write the spares used
set spare_report [open $results/header_eco_spares.rpt w]
foreach inst $spares_used {
  lassign [center $inst] x y
  puts $spare_report [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $spare_report

# Save the ECO's database
global_connect
write_db $results/final.odb
write_def $results/$design.final.def
write_verilog $results/$design.final.v

# Time the registers of the change after it, and the whole design
time_change after
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
write_summary header_eco router_violations $drc_count antenna_violations $antennas nets_touched [llength $touched] \
  nets_changed $changed wire_added_um [format %.1f [expr {double($added) / $dbu}]]
