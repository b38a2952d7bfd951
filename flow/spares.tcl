# Spare groups

# Find free strips of the SRAM field
set core_box [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set field_top 0
foreach box $macro_boxes {
  set field_top [expr {max($field_top, [lindex $box 3])}]
}

# Merge macro spans into channels and column gaps
proc free_spans {spans low high} {
  set free {}
  set cursor $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span begin end
    if {$begin > $cursor} {
      lappend free [list $cursor $begin]
    }
    set cursor [expr {max($cursor, $end)}]
  }
  if {$cursor < $high} {
    lappend free [list $cursor $high]
  }
  return $free
}
set y_spans {}
set x_spans {}
foreach box $macro_boxes {
  lappend y_spans [list [lindex $box 1] [lindex $box 3]]
  lappend x_spans [list [lindex $box 0] [lindex $box 2]]
}
set channels [free_spans $y_spans [$core_box yMin] $field_top]
set column_gaps [free_spans $x_spans [$core_box xMin] [$core_box xMax]]

# Spread points evenly at no more than the spare pitch
proc even_points {low high pitch} {
  set count [expr {max(1, int(ceil(($high - $low) / $pitch)))}]
  set step [expr {($high - $low) / double($count)}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {round($low + ($i + 0.5) * $step)}]
  }
  return $points
}
set pitch [expr {round($spare_pitch * $dbu)}]
set targets {}
foreach x [even_points [$core_box xMin] [$core_box xMax] $pitch] {
  foreach y [even_points $field_top [$core_box yMax] $pitch] {
    lappend targets [list $x $y band]
  }
}
foreach channel $channels {
  set y [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
  foreach x [even_points [$core_box xMin] [$core_box xMax] $pitch] {
    lappend targets [list $x $y channel]
  }
}
# A gap too narrow for a group's row piece is left to the fill step below
set gap_min [expr {round($spare_gap_min * $dbu)}]
foreach gap $column_gaps {
  if {[lindex $gap 1] - [lindex $gap 0] < $gap_min} {
    continue
  }
  set x [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
  foreach y [even_points [$core_box yMin] $field_top $pitch] {
    lappend targets [list $x $y gap]
  }
}

# Drop points that repeat a nearer one
set spacing_min [expr {round(60 * $dbu)}]
set kept {}
foreach target $targets {
  lassign $target x y
  set near 0
  foreach other $kept {
    if {abs([lindex $other 0] - $x) < $spacing_min && abs([lindex $other 1] - $y) < $spacing_min} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend kept $target
  }
}

# Find a row piece that holds a span
proc find_row {block x0 x1 y} {
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x0 || [$box xMax] < $x1} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Add groups where rows are still out of reach
# A point keeps the sample step from the ends of its row piece, or, where no row piece holds the group's flop
# row there, half of that row
set reach [expr {round($spare_reach * $dbu)}]
set sample [expr {round(20 * $dbu)}]
set flop_half [expr {([[[ord::get_db] findMaster $spare_clock_gate] getWidth] + 2 * [[[ord::get_db] findMaster $spare_flop] getWidth]) / 2}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] - [$core_box yMin]) % (5 * [$box dy]) != 0} {
    continue
  }
  for {set x [expr {[$box xMin] + $sample / 2}]} {$x < [$box xMax]} {incr x $sample} {
    set y [$box yMin]
    set covered 0
    foreach other $kept {
      if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      set x_fill [expr {min(max($x, [$box xMin] + $sample), [$box xMax] - $sample)}]
      if {[find_row $block [expr {$x_fill - $flop_half}] [expr {$x_fill + $flop_half}] $y] eq ""} {
        set x_fill [expr {min(max($x, [$box xMin] + $flop_half), [$box xMax] - $flop_half)}]
      }
      lappend kept [list $x_fill $y fill]
    }
  }
}

# Lay out cells left to right in a row
proc place_in_row {block row x0 insts} {
  set site_width [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + int(ceil(($x0 - $origin_x) / double($site_width))) * $site_width}]
  set y [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

# Build and place each group
set db [ord::get_db]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $spare_tie_low]
set flop_master [$db findMaster $spare_flop]
set clock_gate_master [$db findMaster $spare_clock_gate]
set group_index 0
set spare_count 0
foreach target $kept {
  lassign $target x y kind
  set prefix spare_g$group_index
  set low [odb::dbNet_create $block ${prefix}_low]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  [$tie findITerm L_LO] connect $low
  set flops {}
  set gates [list $tie]
  foreach k {0 1} {
    lappend flops [odb::dbInst_create $block $flop_master ${prefix}_flop$k]
  }

  # Clock the flops through a gate that is held shut
  # A spare flop on the free-running clock draws clock-pin power in every cycle. The gate's enable is the first
  # flop's output, which its tied reset holds at 0; a tie cell there would stop the clock in timing too. Its test
  # enable is scan_en, as on every clock gate. An ECO that takes a flop moves its clock pin to a clock net.
  set gated [odb::dbNet_create $block ${prefix}_clock]
  set hold [odb::dbNet_create $block ${prefix}_hold]
  set clock_gate [odb::dbInst_create $block $clock_gate_master ${prefix}_clockgate]
  [$clock_gate findITerm CLK] connect $clock_net
  [$clock_gate findITerm GATE] connect $hold
  [$clock_gate findITerm SCE] connect $scan_enable_net
  [$clock_gate findITerm GCLK] connect $gated
  [[lindex $flops 0] findITerm Q] connect $hold
  set k 0
  foreach name $spare_gates {
    lappend gates [odb::dbInst_create $block [$db findMaster $name] ${prefix}_gate$k]
    incr k
  }

  # Tie inputs low and clock the flops
  foreach inst [concat $flops [lrange $gates 1 end]] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $gated
      } else {
        $iterm connect $low
      }
    }
  }

  # Put flops and gates in two rows at the point
  set flop_width [$clock_gate_master getWidth]
  foreach inst $flops {
    incr flop_width [[$inst getMaster] getWidth]
  }
  set gate_width 0
  foreach inst $gates {
    incr gate_width [[$inst getMaster] getWidth]
  }
  set flop_row [find_row $block [expr {$x - $flop_width / 2}] [expr {$x + $flop_width / 2}] $y]
  if {$flop_row eq ""} {
    error "no row for spare group $prefix, a $kind point at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
  }
  set row_height [[$flop_row getSite] getHeight]
  set gate_y [expr {[[$flop_row getBBox] yMin] + $row_height}]
  set gate_row [find_row $block [expr {$x - $gate_width / 2}] [expr {$x + $gate_width / 2}] $gate_y]
  if {$gate_row eq "" || abs([[$gate_row getBBox] yMin] - $gate_y) > 4 * $row_height} {
    error "no row for the gates of spare group $prefix"
  }
  place_in_row $block $flop_row [expr {$x - $flop_width / 2}] [linsert $flops 1 $clock_gate]
  place_in_row $block $gate_row [expr {$x - $gate_width / 2}] $gates
  incr spare_count [expr {[llength $flops] + [llength $gates] + 1}]
  incr group_index
}
global_connect
set instance_count [llength [$block getInsts]]
puts [format "Spares: %d groups, %d cells, %.2f%% of %d instances" $group_index $spare_count \
  [expr {100.0 * $spare_count / $instance_count}] $instance_count]
