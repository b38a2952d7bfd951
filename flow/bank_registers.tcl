# Bank registers at their SRAM's pins
# Needs block and bank_registers, the name stems of registers that carry a bank number as their first index.

# Move each bank register to the channel beside its SRAM's pin edge, keeping its x within the SRAM's span
# Global placement leaves clock nets out, so registers behind one clock gate could land in two channels, and the
# gate's net then crosses the field. Detailed placement legalizes them after the move.
proc pull_bank_registers {} {
  global block bank_registers
  if {[llength $bank_registers] == 0} {
    return
  }
  set dbu [$block getDefUnits]
  set offset [expr {round(8.0 * $dbu)}]
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_frame_store\.bank\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set index ""
    foreach stem $bank_registers {
      if {[regexp "^[string map {. \\.} $stem]\\\\?\\\[(\\d+)\\\\?\\\]" $name -> index]} {
        break
      }
    }
    if {$index eq ""} {
      continue
    }
    if {![dict exists $banks $index]} {
      error "bank register $name has no SRAM of bank $index"
    }
    set macro [dict get $banks $index]
    set box [$macro getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    if {[$macro getOrient] eq "MX"} {
      set y [expr {[$box yMax] + $offset}]
    } else {
      set y [expr {[$box yMin] - $offset - $height}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "Bank registers: $moved moved to their SRAM's pin edge"
}

# Move registers far from the rest of their clock gate's group to that group's middle register
# Only groups of synthesis's gates, of at most gate_group_size registers, are pulled together; the RTL's own
# gates clock whole arrays that span the logic. The group's middle is the register with the least distance to
# all others, so it stands on a row. Registers farther than gate_group_reach from it move there, and detailed
# placement spreads them out.
proc pull_gate_groups {} {
  global block gate_group_reach gate_group_size
  if {$gate_group_reach eq "" || $gate_group_reach <= 0} {
    return
  }
  set reach [expr {round($gate_group_reach * [$block getDefUnits])}]
  set moved 0
  set groups 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks] < 2 || [llength $sinks] > $gate_group_size} {
      continue
    }
    set middle ""
    set least 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set total 0
      foreach other $sinks {
        lassign [$other getLocation] ox oy
        incr total [expr {abs($ox - $x) + abs($oy - $y)}]
      }
      if {$middle eq "" || $total < $least} {
        set middle $sink
        set least $total
      }
    }
    lassign [$middle getLocation] mx my
    set group_moved 0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      if {abs($x - $mx) + abs($y - $my) > $reach} {
        $sink setLocation $mx $my
        incr moved
        set group_moved 1
      }
    }
    incr groups $group_moved
  }
  puts "Clock gate groups: $moved registers of $groups groups moved to their group's middle"
}
