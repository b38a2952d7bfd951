# Hand-off tables: ports, spare groups and scan chains

set flow_dir [file dirname [info script]]
source [file join $flow_dir level.tcl]
source_settings common
set_thread_count $thread_count
set views $::env(HANDOFF_DIR)

# Read the routed design
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set def_orients {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Follow a net back through the given cells to the pin or port that drives it
# Each entry of through is a master pattern, its input pin and whether it inverts.
proc trace_back {net through} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set step ""
    foreach {pattern input inverts} $through {
      if {[string match $pattern $master]} {
        set step [list $input $inverts]
        break
      }
    }
    if {$step eq ""} {
      return [list pin "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    incr inversions [lindex $step 1]
    set net [[$inst findITerm [lindex $step 0]] getNet]
  }
  return [list none "" $inversions]
}
set data_cells {sg13g2_buf_* A 0 sg13g2_dlygate4sd* A 0 sg13g2_inv_* A 1}
set clock_cells {sg13g2_buf_* A 0 sg13g2_inv_* A 1 sg13g2_slgcp_* CLK 0 sg13g2_lgcp_* CLK 0}

# Ports with side, layer, centre and width, edge by edge
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set edges [list \
        north [expr {[$die yMax] - $y}] west [expr {$x - [$die xMin]}] \
        east [expr {[$die xMax] - $x}] south [expr {$y - [$die yMin]}]]
      set side north
      foreach {edge distance} $edges {
        if {$distance < [dict get $edges $side]} {
          set side $edge
        }
      }
      if {$side in {north south}} {
        set width [$box getDX]
        set along $x
      } else {
        set width [$box getDY]
        set along [expr {-$y}]
      }
      lappend rows [list [lsearch {north west east south} $side] $along [format "%-16s %-6s %-6s %-5s %-9s %9s %9s %6s" \
        [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] $side \
        [[$box getTechLayer] getName] [microns $x] [microns $y] [microns $width]]]
    }
  }
}
set pins_file $views/${design}_pins.txt
set handle [open $pins_file w]
puts $handle "# Ports of $design, written by flow/handoff_tables.tcl from the final layout"
puts $handle "# Each edge runs west to east or north to south; x and y are the centre of the pin shape, and width its"
puts $handle "# extent along the edge, in um"
puts $handle [format "# %-14s %-6s %-6s %-5s %-9s %9s %9s %6s" port dir use side layer x y width]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  puts $handle [lindex $row 2]
}
close $handle
puts "handoff: wrote $pins_file, [llength $rows] pin shapes"

# Spare cells by group, under the names that the grid stage gave them
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_\w+$} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
set spares_file $views/${design}_spares.txt
set handle [open $spares_file w]
puts $handle "# Spare groups of $design, written by flow/handoff_tables.tcl from the final layout"
puts $handle "# A group line gives the box of its cells, lower left and upper right, in um. Each cell line gives the"
puts $handle "# cell's origin in um, its orientation, and whether every input reaches a tie cell (tied) or not (used)."
puts $handle "# group name x0 y0 x1 y1 cells"
puts $handle "#   cell master x y orientation inputs"
set used 0
set cell_count 0
foreach group [lsort -dictionary [dict keys $groups]] {
  set named {}
  foreach inst [dict get $groups $group] {
    lappend named [list [$inst getName] $inst]
  }
  set insts [lmap item [lsort -dictionary -index 0 $named] {lindex $item 1}]
  set x0 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  puts $handle "group $group [microns $x0] [microns $y0] [microns $x1] [microns $y1] [llength $insts]"
  foreach inst $insts {
    set inputs none
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set source [trace_back [$iterm getNet] $data_cells]
      set tied [expr {[lindex $source 0] eq "pin" && [regexp {/L_(LO|HI)$} [lindex $source 1]]}]
      if {!$tied} {
        set inputs used
        break
      }
      set inputs tied
    }
    if {$inputs eq "used"} {
      incr used
    }
    lassign [$inst getLocation] x y
    puts $handle [format "  %-18s %-16s %9s %9s %-2s %s" [$inst getName] [[$inst getMaster] getName] \
      [microns $x] [microns $y] [dict get $def_orients [$inst getOrient]] $inputs]
    incr cell_count
  }
}
close $handle
puts "handoff: wrote $spares_file, [dict size $groups] groups, $cell_count cells, $used used"

# Test control values in shift, from its constraints
set shift_values [dict create]
set handle [open $::env(HANDOFF_SHIFT_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*set_case_analysis\s+(\d)\s+\[get_ports\s+\{?(\w+)\}?\s*\]} $line -> value port]} {
    dict set shift_values $port $value
  }
}
close $handle
foreach port {scan_mode scan_en} {
  if {![dict exists $shift_values $port]} {
    error "$::env(HANDOFF_SHIFT_SDC) sets no case analysis on $port"
  }
}

# Link each scan flop to the flop or port that drives its scan input
# Spare flops have a scan input too, tied low: they belong to no chain.
set successors [dict create]
set enable_ports [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [trace_back [$scan_data getNet] $data_cells] kind source inversions
  if {$inversions % 2} {
    error "scan input of [$inst getName] inverts the data of $source"
  } elseif {$kind eq "pin" && [string match */Q $source]} {
    set source [string range $source 0 end-2]
  } elseif {$kind ne "port"} {
    error "scan input of [$inst getName] is driven by $kind $source"
  }
  if {[dict exists $successors $source]} {
    error "$source drives the scan inputs of both [dict get $successors $source] and [$inst getName]"
  }
  dict set successors $source [$inst getName]
  dict incr enable_ports [lindex [trace_back [[$inst findITerm SCE] getNet] $data_cells] 1]
  incr scan_flops
}
if {[dict keys $enable_ports] ne "scan_en"} {
  error "scan enables of the chain flops come from [dict keys $enable_ports], not scan_en alone"
}

# Walk each chain from its scan input to its scan output
set chains {}
set chained 0
set index 0
while {[$block findBTerm "scan_in\[$index\]"] != "NULL"} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set flops {}
  set clocks [dict create]
  set current $scan_in
  while {[dict exists $successors $current]} {
    set current [dict get $successors $current]
    lappend flops $current
    lassign [trace_back [[[$block findInst $current] findITerm CLK] getNet] $clock_cells] kind clock inversions
    dict incr clocks "$clock [expr {$inversions % 2 ? "fall" : "rise"}]"
  }
  set end [trace_back [[$block findBTerm $scan_out] getNet] $data_cells]
  if {[llength $flops] == 0 || [lindex $end 1] ne "[lindex $flops end]/Q" || [lindex $end 2] % 2} {
    error "chain $index does not end on $scan_out: [llength $flops] flops, $scan_out driven by [lindex $end 1]"
  }
  if {[dict size $clocks] != 1} {
    error "chain $index has flops on [dict keys $clocks]"
  }
  lappend chains [list $index $scan_in $scan_out [lindex [dict keys $clocks] 0] $flops]
  incr chained [llength $flops]
  incr index
}
if {$chained != $scan_flops} {
  error "$chained of $scan_flops scan flops are on a chain from scan_in to scan_out"
}

# Write the chains with the test control values
# Capture keeps scan_mode as in shift, so that the resets still bypass their synchronizers, and drops scan_en.
set scan_file $views/${design}_scan.txt
set handle [open $scan_file w]
puts $handle "# Scan chains of $design, written by flow/handoff_tables.tcl from the final layout"
puts $handle "# Test control values by mode"
puts $handle "mode shift scan_mode [dict get $shift_values scan_mode] scan_en [dict get $shift_values scan_en]"
puts $handle "mode capture scan_mode [dict get $shift_values scan_mode] scan_en [expr {1 - [dict get $shift_values scan_en]}]"
puts $handle "# chain index scan_in scan_out clock edge length, then its flops from scan_in to scan_out, named as in the"
puts $handle "# netlist without the escape"
foreach chain $chains {
  lassign $chain index scan_in scan_out clock flops
  puts $handle "chain $index $scan_in $scan_out $clock [llength $flops]"
  foreach flop $flops {
    puts $handle "  [string map {\\ {}} $flop]"
  }
}
close $handle
puts "handoff: wrote $scan_file, [llength $chains] chains, $chained flops"
