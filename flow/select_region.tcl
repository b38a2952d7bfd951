# Read select region: the combinational cells that merge the banks' capture registers into the read data,
# found by query, kept in a region over the northernmost channel between SRAM rows
# Needs block, channels ({y0 y1} of the channels between SRAM rows), field_x0, field_x1 and south_select_banks.

set select_members {}
set select_region NULL

# A cell of the read select holds no state
proc select_is_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]}]
}

proc select_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc select_input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc select_is_control {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc select_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

set dbu [$block getDefUnits]
if {[llength $south_select_banks] > 0} {
  if {[llength $channels] == 0} {
    error "read select region: the field has no channel between SRAM rows"
  }
  # Capture registers' outputs of every bank; the listed banks' loads start the search
  # Select and enable nets reach a bank's whole width through buffer trees, so a net that a buffer or an
  # inverter drives counts as control, while the readout's own data terms come from logic gates.
  set capture_nets [dict create]
  set seeds {}
  for {set bank 0} {$bank < 10} {incr bank} {
    for {set bit 0} {$bit < 64} {incr bit} {
      set net [$block findNet "u_frame_store.bank_capture\[$bank\]\[$bit\]"]
      if {$net eq "NULL"} {
        error "read select region: no capture net for bank $bank bit $bit"
      }
      dict set capture_nets [$net getName] 1
      if {"bank$bank" in $south_select_banks} {
        lappend seeds {*}[select_loads $net]
      }
    }
  }
  # Grow to a fixed point: a cell joins when it holds no state and every input is a capture net, a member's
  # output or a control net
  set member_nets [dict create]
  set member_set [dict create]
  set frontier $seeds
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      set name [$inst getName]
      if {[dict exists $member_set $name] || ![select_is_combinational $inst]} {
        continue
      }
      set joins 1
      foreach net [select_input_nets $inst] {
        if {$net eq "NULL"} {
          set joins 0
          break
        }
        set net_name [$net getName]
        if {![dict exists $capture_nets $net_name] && ![dict exists $member_nets $net_name] &&
            ![select_is_control $net]} {
          set joins 0
          break
        }
      }
      if {!$joins} {
        continue
      }
      dict set member_set $name 1
      lappend select_members $inst
      set out [select_output_net $inst]
      if {$out ne "NULL"} {
        dict set member_nets [$out getName] 1
        lappend next {*}[select_loads $out]
      }
    }
    set frontier $next
  }
  # Count the nets that leave the members, by kind of sink
  set leaving 0
  dict for {net_name -} $member_nets {
    set net [$block findNet $net_name]
    foreach load [select_loads $net] {
      if {![dict exists $member_set [$load getName]]} {
        incr leaving
        break
      }
    }
  }
  # Region over the northernmost channel between SRAM rows, across the field
  set north_channel [lindex [lsort -integer -index 0 $channels] end]
  set select_region [odb::dbRegion_create $block read_select]
  odb::dbBox_create $select_region $field_x0 [lindex $north_channel 0] $field_x1 [lindex $north_channel 1]
  foreach inst $select_members {
    $select_region addInst $inst
  }
  puts [format "Read select region: %d cells of banks {%s}, %d nets leave them, channel %.2f to %.2f um" \
    [llength $select_members] [join $south_select_banks " "] $leaving \
    [expr {[lindex $north_channel 0] / double($dbu)}] [expr {[lindex $north_channel 1] / double($dbu)}]]
} else {
  puts "Read select region: none"
}

# Move members that global placement left outside the region to the nearest row inside it, keeping their x
proc pull_select_into_region {} {
  global select_members select_region
  if {$select_region eq "NULL"} {
    return
  }
  set box [lindex [$select_region getBoundaries] 0]
  set moved 0
  foreach inst $select_members {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    if {$inside_y != $y || $inside_x != $x} {
      $inst setLocation $inside_x $inside_y
      incr moved
    }
  }
  puts "Read select region: $moved cells moved into the channel after global placement"
}
