# Close-up picture of the header ECO

source [file join [file dirname [info script]] settings common.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the nets that the ECO routed, the first word of each line
set kept [dict create]
set handle [open $::env(PICTURE_NETS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^([^#\s]\S*)} $line -> name]} {
    dict set kept $name 1
  }
}
close $handle

# Take off every other signal wire, and the supply grid, so that the change stands out
set shown 0
foreach net [$block getNets] {
  if {[dict exists $kept [$net getName]]} {
    incr shown
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
puts "picture: $shown of [dict size $kept] ECO nets shown"

# Frame the cells on the named nets, with a margin
set x0 {}
foreach name $::env(PICTURE_FRAME_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
set margin [expr {round($::env(PICTURE_MARGIN) * $dbu)}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  {expr {double($value) / $dbu}}]
puts "picture: area $area um"
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
