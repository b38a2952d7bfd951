# SRAM placement

# Name SRAMs by role
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_frame_store.*bank\D*(\d+)} $name -> index]} {
    set role bank$index
  } elseif {[$master getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set role gamma
  } elseif {[regexp {u_result_store.*jet} $name]} {
    set role jet
  } else {
    error "SRAM $name has no place in the field"
  }
  if {[dict exists $srams $role]} {
    error "SRAMs [dict get $srams $role] and $name both match $role"
  }
  dict set srams $role $inst
}
puts "SRAMs found: [dict size $srams]"

# Size rows and columns
set bank_master [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set macro_width [expr {[$bank_master getWidth] / double($dbu)}]
set macro_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_gap [expr {($core_width - 3 * $macro_width) / 2.0}]
set middle_x [expr {$core_x0 + round(($macro_width + $column_gap) / $site_width) * $site_width}]
set pair_height [expr {2 * $macro_height + $pair_gap}]
# Two columns against one edge: the inner column keeps the side gap from the outer one
set side_step [expr {ceil(($macro_width + $side_gap) / $site_width - 1e-6) * $site_width}]
set column_x [dict create \
  west $core_x0 \
  middle $middle_x \
  west_inner [expr {$core_x0 + $side_step}] \
  east_inner [expr {$core_x1 - $side_step - $macro_width}]]
if {[llength $field_columns] == 2} {
  set column_gap [expr {$side_step - $macro_width}]
}

# Stack back-to-back pairs, south to north, over channels of whole rows
# Each pair is a row in R0 with its pins to the south and a row in MX above it with its pins to the north.
set south_channel [expr {ceil($channel_min / $row_height) * $row_height}]
set pair_count [expr {[llength $field_rows] / 2}]
set channel $channel_min
if {$spread_channels} {
  # Share the height left over by the pairs among the channels south, between and north of them
  set channel [expr {floor(($core_height - $pair_count * $pair_height) / ($pair_count + 1) / $row_height) * $row_height}]
  set south_channel $channel
}
set row_y [dict create]
set channels {}
set pair_y [expr {$core_y0 + $south_channel}]
set pair_offset $south_channel
set index 0
foreach {south_row north_row} $field_rows {
  if {[lindex $south_row 1] ne "R0" || [lindex $north_row 1] ne "MX"} {
    error "field rows [lindex $south_row 0] and [lindex $north_row 0] are not an R0 row under an MX row"
  }
  dict set row_y [lindex $south_row 0] $pair_y
  dict set row_y [lindex $north_row 0] [expr {$pair_y + $macro_height + $pair_gap}]
  if {[incr index] < $pair_count} {
    set next_offset [expr {ceil(($pair_offset + $pair_height + $channel) / $row_height) * $row_height}]
    lappend channels [expr {$next_offset - $pair_offset - $pair_height}]
    set pair_offset $next_offset
    set pair_y [expr {$core_y0 + $pair_offset}]
  }
}
set field_top [expr {$pair_y + $pair_height}]

# Place each row in its columns
set placement [open $results/macros.txt w]
puts $placement "# Written by flow/macros.tcl; do not edit"
puts $placement "# instance role x_um y_um orientation"
foreach row $field_rows {
  lassign $row row_name orientation roles
  set y [dict get $row_y $row_name]
  foreach role $roles column $field_columns {
    set inst [dict get $srams $role]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set lift 0.0
    if {$orientation eq "MX" && [$inst getMaster] ne $bank_master} {
      set lift $unlike_macro_gap
    }
    if {$column eq "east"} {
      set x [expr {$core_x1 - $width}]
    } else {
      set x [dict get $column_x $column]
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $lift}]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts $placement [format "%s %s %.3f %.3f %s" [$inst getName] $role $x [expr {$y + $lift}] $orientation]
  }
}
close $placement

puts [format "SRAM field: %d columns, column gaps %.2f um, channels %.2f and %s um, logic north of the field %.2f um" \
  [llength $field_columns] $column_gap $south_channel [join [lmap c $channels {format %.2f $c}] " and "] [expr {$core_y1 - $field_top}]]
