# Floorplan

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] level.tcl]
source_settings floorplan
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Swap flops for scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

# Sum cell area after the scan swap, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Area: cells %.0f um2 (after scan swap), macros %.0f um2" $cell_area $macro_area]

# Size core for utilization and aspect ratio
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_area_target [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area_target / $aspect_ratio)}]
set core_width [expr {$core_height * $aspect_ratio}]
if {[llength $core_size_pinned] == 2} {
  lassign $core_size_pinned core_width core_height
  puts "Outline pinned at $core_width x $core_height um"
}
# Round up to whole sites and rows, allowing for the binary error of a pinned size that is already whole
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Record outline
set utilization_reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $results/outline.txt w]
puts $outline "# Written by flow/floorplan.tcl from the synthesized netlist; do not edit"
puts $outline [format "cell_area_um2 %.1f" $cell_area]
puts $outline [format "macro_area_um2 %.1f" $macro_area]
puts $outline [format "die_width_um %.3f" $die_width]
puts $outline [format "die_height_um %.3f" $die_height]
puts $outline [format "die_area_um2 %.1f" [expr {$die_width * $die_height}]]
puts $outline [format "core_x0_um %.3f" $core_x0]
puts $outline [format "core_y0_um %.3f" $core_y0]
puts $outline [format "core_width_um %.3f" $core_width]
puts $outline [format "core_height_um %.3f" $core_height]
puts $outline [format "core_area_um2 %.1f" [expr {$core_width * $core_height}]]
puts $outline [format "utilization %.4f" $utilization_reached]
close $outline
puts [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100 * $utilization_reached}]]

# Place SRAMs
source [file join [file dirname [info script]] macros.tcl]

# Cut rows around SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place pins
source [file join [file dirname [info script]] pins.tcl]

# Save floorplan
write_db $results/floorplan.odb
write_def $results/floorplan.def
