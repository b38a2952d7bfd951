# Spare search on a final database

source [file join [file dirname [info script]] level.tcl]
source_settings grid

# Index instances by their names without the DEF escapes
proc index_instances {block} {
  set ::inst_by_name [dict create]
  foreach inst [$block getInsts] {
    dict set ::inst_by_name [string map {\\ {}} [$inst getName]] $inst
  }
}

# Find a register by its RTL name, with or without synthesis's cell suffix
proc find_register {name} {
  set found {}
  dict for {key inst} $::inst_by_name {
    if {$key eq $name || [string first "$name\$" $key] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the tie cell behind a net, through the buffers and inverter pairs that repair put on the tie nets
# An odd number of inverters holds the net high, so that the tie does not count.
proc tie_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::spare_tie_low} {
      return [expr {$inversions % 2 == 0 ? [$driver getName] : ""}]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Collect spare cells that drive nothing outside their group and whose inputs still reach their own group's tie
# A spare flop's clock pin is left out, since the grid stage puts it behind the group's clock gate, which the
# first flop's output holds shut.
proc free_spares {block} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_(gate|flop)\d+$} [$inst getName] -> group]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
        set loads 0
        foreach load [$net getITerms] {
          if {[$load getInst] eq $inst} {
            continue
          }
          incr loads
          if {![string match "${group}_*" [[$load getInst] getName]]} {
            set free 0
          }
        }
        if {$loads == 0 || [llength [$net getBTerms]] > 0} {
          set free 0
        }
      }
      if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || [tie_behind $net] ne "${group}_tie")} {
        set free 0
      }
    }
    if {$free} {
      dict lappend spares $group $inst
    }
  }
  return $spares
}

proc distance_to {inst x y} {
  lassign [center $inst] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# Take the group nearest a point that holds every master asked for, and its distance
# Each master takes the group's nearest free cell of it. The distance runs from the point to the first
# master's cell centre, along x plus along y, in database units.
proc nearest_spares {spares masters x y} {
  set best {}
  set best_distance {}
  dict for {group insts} $spares {
    set chosen {}
    set left [lmap item [lsort -integer -index 0 [lmap inst $insts {list [distance_to $inst $x $y] $inst}]] {lindex $item 1}]
    foreach master $masters {
      set index [lsearch -exact [lmap inst $left {[$inst getMaster] getName}] $master]
      if {$index < 0} {
        set chosen {}
        break
      }
      lappend chosen [lindex $left $index]
      set left [lreplace $left $index $index]
    }
    if {$chosen eq ""} {
      continue
    }
    set distance [distance_to [lindex $chosen 0] $x $y]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $chosen
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare group holds $masters"
  }
  return [list $best $best_distance]
}

# Kinds of spare cell, one of each master of a group
proc spare_kinds {} {
  return [lsort -unique [concat [list $::spare_flop] $::spare_gates]]
}
