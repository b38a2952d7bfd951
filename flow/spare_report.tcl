# Nearest free spares of named registers and points

source [file join [file dirname [info script]] level.tcl]
source_settings common
source [file join [file dirname [info script]] spare_search.tcl]
set_thread_count $thread_count
read_db $::env(SPARE_SEARCH_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
index_instances $block

# Count the free spares of each kind
set spares [free_spares $block]
set free_count [dict create]
foreach kind [spare_kinds] {
  dict set free_count $kind 0
}
dict for {group insts} $spares {
  foreach inst $insts {
    dict incr free_count [[$inst getMaster] getName]
  }
}
puts "spare_search: [dict size $spares] groups with free spares in $::env(SPARE_SEARCH_DB)"
dict for {kind count} $free_count {
  puts [format "spare_search:   %-18s %5d free" $kind $count]
}

# Take each entry as a register name or as a point x,y in um
set rows {}
set failures 0
foreach entry $::env(SPARE_SEARCH_AT) {
  if {[regexp {^(-?[\d.]+),(-?[\d.]+)$} $entry -> x_um y_um]} {
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
  } elseif {[catch {lassign [center [find_register $entry]] x y} message]} {
    puts "spare_search: FAIL, $message"
    incr failures
    continue
  }
  foreach kind [spare_kinds] {
    if {[catch {nearest_spares $spares [list $kind] $x $y} found]} {
      puts "spare_search: FAIL, $entry: $found"
      incr failures
      continue
    }
    lassign $found insts distance
    set inst [lindex $insts 0]
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    lassign [center $inst] spare_x spare_y
    lappend rows [format "%-40s %9.2f %9.2f %-18s %-10s %-18s %9.2f %9.2f %9.2f" $entry \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $group [$inst getName] \
      [expr {double($spare_x) / $dbu}] [expr {double($spare_y) / $dbu}] [expr {double($distance) / $dbu}]]
  }
}

# Write the table, nearest group of each kind for each entry
set handle [open $::env(SPARE_SEARCH_REPORT) w]
puts $handle "# Nearest free spare group of each kind, written by flow/spare_report.tcl from $::env(SPARE_SEARCH_DB)"
puts $handle "# Places are cell centres in um, and the distance runs along x plus along y."
puts $handle [format "# %-38s %9s %9s %-18s %-10s %-18s %9s %9s %9s" at x y kind group cell cell_x cell_y distance]
foreach row $rows {
  puts $handle $row
  puts "spare_search: $row"
}
close $handle
puts "spare_search: wrote $::env(SPARE_SEARCH_REPORT), [llength $rows] rows"
if {$failures} {
  puts "spare_search: FAIL, $failures entries without an answer"
  exit 1
}
puts "spare_search: PASS, every entry has a free group of each kind"
