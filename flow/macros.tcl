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

# Stack pairs over channels of whole rows
set south_channel [expr {ceil($channel_min / $row_height) * $row_height}]
set pair_cd_y [expr {$core_y0 + $south_channel}]
set pair_ab_y [expr {$core_y0 + ceil(($south_channel + $pair_height + $channel_min) / $row_height) * $row_height}]
set row_y [dict create \
  D $pair_cd_y \
  C [expr {$pair_cd_y + $macro_height + $pair_gap}] \
  B $pair_ab_y \
  A [expr {$pair_ab_y + $macro_height + $pair_gap}]]
set field_top [expr {$pair_ab_y + $pair_height}]

# Place each row west, middle, east
set placement [open $results/macros.txt w]
puts $placement "# Written by flow/macros.tcl; do not edit"
puts $placement "# instance role x_um y_um orientation"
foreach row $field_rows {
  lassign $row row_name orientation roles
  set y [dict get $row_y $row_name]
  foreach role $roles column {west middle east} {
    set inst [dict get $srams $role]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set lift 0.0
    if {$orientation eq "MX" && [$inst getMaster] ne $bank_master} {
      set lift $unlike_macro_gap
    }
    switch $column {
      west {set x $core_x0}
      middle {set x $middle_x}
      east {set x [expr {$core_x1 - $width}]}
    }
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y + $lift}]] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts $placement [format "%s %s %.3f %.3f %s" [$inst getName] $role $x [expr {$y + $lift}] $orientation]
  }
}
close $placement

puts [format "SRAM field: column gaps %.2f um, channels %.2f and %.2f um, logic band %.2f um" \
  $column_gap $south_channel [expr {$pair_ab_y - $pair_cd_y - $pair_height}] [expr {$core_y1 - $field_top}]]
