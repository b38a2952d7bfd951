# Worst paths of the final layout

# One corner a session, as sign-off times them: setup at the slow corner, hold
# at the fast one. PATHS_CORNER names the Liberty corner, PATHS_SPEF the
# extraction of the same corner, and PATHS_CHECK is max (setup) or min (hold).

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set corner $::env(PATHS_CORNER)
set check $::env(PATHS_CHECK)
set count 5
if {[info exists ::env(PATHS_COUNT)]} {
  set count $::env(PATHS_COUNT)
}

proc fail {message} {
  puts "worst_paths: FAIL, $message"
  exit 1
}

# Order paths by slack across path groups
proc compare_slack {a b} {
  set difference [expr {[get_property $a slack] - [get_property $b slack]}]
  return [expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}]
}

# Name the unit of an instance by its first hierarchy level
proc unit_of {name} {
  if {[string first / $name] < 0} {
    return port
  }
  set name [string map {"\\" ""} $name]
  if {[regexp {^(u_[A-Za-z0-9_]+(\.u_[A-Za-z0-9_]+)?)[./]} $name -> unit]} {
    return $unit
  }
  return glue
}

if {[catch {

  # The SRAMs have no -40 C view, so the fast corner takes their -55 C one
  set sram_corner $corner
  if {$corner eq "fast_1p32V_m40C"} {
    set sram_corner fast_1p32V_m55C
  }

  # Read views, layout, constraints and parasitics
  foreach file [list $::env(PATHS_DEF) $::env(PATHS_SDC) $::env(PATHS_SPEF)] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_$sram_corner.lib
  }
  read_def $::env(PATHS_DEF)

  # Count port budgets from the built tree's mean arrival
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PATHS_SPEF)

  # List the worst endpoints, one path each
  set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no timed path"
  }
  set paths [lrange [lsort -command compare_slack $paths] 0 [expr {$count - 1}]]
  set kind [expr {$check eq "max" ? "setup" : "hold"}]
  puts "worst_paths: $kind at $corner on $::env(PATHS_SPEF)"
  puts [format "%-3s %8s %6s  %-34s %-58s %s" "#" "slack" "levels" "units" "start" "end"]
  set index 0
  foreach path $paths {
    incr index
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]

    # Count the cells between launch and capture
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set instance [get_property $pin full_name]
      set instance [string range $instance 0 [expr {[string last / $instance] - 1}]]
      if {[lsearch -exact $cells $instance] < 0} {
        lappend cells $instance
      }
    }

    # Count every cell after the launch register, buffers included
    set levels [expr {[llength $cells] - 1}]
    if {[string match "*/*" $start] == 0} {
      set levels [llength $cells]
    }
    set units "[unit_of $start] > [unit_of $end]"
    puts [format "%-3d %8.3f %6d  %-34s %-58s %s" $index $slack $levels $units $start $end]
  }
  puts "worst_paths: PASS, $index paths"

} message]} {
  fail $message
}
