# Utilization, clock skew and insertion delay

# The skew bar is 300 ps between the earliest and latest clock arrival at the
# flops of one clock, at the slow corner. On a routed layout the arrivals are
# timed on its extracted parasitics (CLOCK_SPEF), since placement estimates
# misjudge long clock wires (0.456 ns against 0.349 ns extracted on one
# layout); without CLOCK_SPEF they are timed on placement estimates. SRAM clock pins are listed apart, since the tree may
# clock them early on purpose for the read path. The constraints give 50 ps of hold uncertainty, and a
# scan flop's clock-to-output at the slow corner is about 0.3 ns, so a chain
# link from one flop's Q straight to the next one's SCD still meets hold
# without a delay cell at 300 ps of skew. At the setup side 300 ps is under 4%
# of the 8.316 ns period. Sign-off's skew check covers only the registers at
# the ports, so this bar covers the rest.

set skew_limit 0.300
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set clocks {clk ring_clk}

proc fail {message} {
  puts "clock_report: FAIL, $message"
  exit 1
}

if {[catch {

  # Read views, layout and constraints at the slow corner
  puts "clock_report: reading $::env(CLOCK_DEF) and $::env(CLOCK_SDC)"
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
  read_def $::env(CLOCK_DEF)
  read_sdc $::env(CLOCK_SDC)
  source $platform_dir/setRC.tcl
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
      fail "no parasitics file $::env(CLOCK_SPEF)"
    }
    puts "clock_report: timing on the extracted parasitics $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
  } else {
    puts "clock_report: timing on placement estimates"
    estimate_parasitics -placement
  }
  set block [ord::get_db_block]

  # Sum cell, decap, fill and macro area over the core
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set spacer_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set spacer_area [expr {$spacer_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "no core area"
  }
  puts [format "  core %.0f um2, cells %.0f um2 (no fill or decap), macros %.0f um2, fill and decap %.0f um2" \
    $core_area $cell_area $macro_area $spacer_area]
  puts [format "  utilization %.1f%% (cells and macros over the core; %.1f%% with fill and decap)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area + $spacer_area) / $core_area}]]

  # Read the clock arrival at every register of each clock
  set passed 1
  foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      fail "the constraints have no clock $clock"
    }
    set registers [all_registers -clock $clock -edge_triggered -clock_pins]
    set late {}
    set early {}
    set macro_arrivals {}
    foreach pin $registers {
      set arrival [get_property $pin arrival_max_rise]
      set first [get_property $pin arrival_min_rise]
      if {![string is double -strict $arrival] || ![string is double -strict $first]} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      set pin_name [get_full_name $pin]
      if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
        lappend macro_arrivals $arrival
        continue
      }
      lappend late [list $arrival $pin_name]
      lappend early $first
    }
    if {[llength $late] == 0} {
      fail "no register on $clock"
    }
    set late [lsort -real -index 0 $late]
    lassign [lindex $late 0] least least_pin
    lassign [lindex $late end] most most_pin
    set total 0.0
    foreach item $late {
      set total [expr {$total + [lindex $item 0]}]
    }
    set mean [expr {$total / [llength $late]}]
    set skew [expr {$most - $least}]
    set state ok
    if {$skew > $skew_limit} {
      set state FAIL
      set passed 0
    }
    puts [format "  %-8s %d flops, insertion delay %.3f ns mean, %.3f to %.3f ns (early %.3f ns least)" \
      $clock [llength $late] $mean $least $most [tcl::mathfunc::min {*}$early]]
    puts [format "  %-5s %s skew %.3f ns, limit %.3f ns (earliest %s, latest %s)" \
      $state $clock $skew $skew_limit $least_pin $most_pin]
    set count [llength $late]
    puts [format "  %-8s arrival percentiles: 1%% %.3f ns, 50%% %.3f ns, 99%% %.3f ns" $clock \
      [lindex $late [expr {$count / 100}] 0] [lindex $late [expr {$count / 2}] 0] [lindex $late [expr {$count - 1 - $count / 100}] 0]]
    if {[llength $macro_arrivals] > 0} {
      puts [format "  %-8s %d SRAM clock pins at %.3f to %.3f ns, not counted in the skew" \
        $clock [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
    }
  }

  # Keep the timer's own reports beside the figures
  if {[info exists ::env(CLOCK_REPORT)]} {
    report_clock_latency > $::env(CLOCK_REPORT)
    report_clock_skew >> $::env(CLOCK_REPORT)
    puts "  timer's reports in $::env(CLOCK_REPORT)"
  }
} message]} {
  fail $message
}

if {$passed} {
  puts "clock_report: PASS"
  exit 0
}
puts "clock_report: FAIL"
exit 1
