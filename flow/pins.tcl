# Pin placement

# Read north order
set order_file [open $::env(FLOW_PINORDER)]
set north_pins {}
foreach line [split [read $order_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend north_pins $line
}
close $order_file

# Spread north pins over the core width
set north_count [llength $north_pins]
set north_pitch [expr {$core_width / double($north_count)}]
set north_track 0.48
set index 0
foreach pin $north_pins {
  if {[$block findBTerm $pin] == "NULL"} {
    error "north pin $pin is not a port"
  }
  set x [expr {$core_x0 + ($index + 0.5) * $north_pitch}]
  set x [expr {round($x / $north_track) * $north_track}]
  place_pin -pin_name $pin -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
  incr index
}
puts [format "North pins: %d at %.2f um" $north_count $north_pitch]

# Collect west pins in group order
set west_pins {}
foreach pattern $west_patterns {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [lsearch -exact $west_pins $name] < 0} {
      lappend group $name
    }
  }
  lappend west_pins {*}[lsort -dictionary $group]
}

# Stack west pins down from the top of the core
set west_track 0.42
set index 0
foreach pin $west_pins {
  set y [expr {$core_y1 - ($index + 1) * $west_pitch}]
  set y [expr {round($y / $west_track) * $west_track}]
  place_pin -pin_name $pin -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts [format "West pins: %d from y %.2f down to %.2f um" [llength $west_pins] \
  [expr {$core_y1 - $west_pitch}] [expr {$core_y1 - $index * $west_pitch}]]

# Check every port has a place
set placed_count [expr {$north_count + [llength $west_pins]}]
set port_count [llength [$block getBTerms]]
if {$placed_count != $port_count} {
  error "pins placed $placed_count of $port_count ports"
}
