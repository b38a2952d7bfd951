# Setup slack of the SRAM interface registers at placement

# The memory test puts a two-input select ahead of the D pins of each SRAM's enable, write, address and write
# data registers, and its bank select ahead of the frame store's merge. This reports the worst setup slack into
# each group of those registers on the placed layout, with placement estimates at the slow corner.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Register groups by name pattern of their flops
set groups {
  "frame bank enable and write"  {u_frame_store.bank_enable* u_frame_store.bank_write\[*}
  "frame bank address"           {u_frame_store.bank_address*}
  "frame bank write data"        {u_frame_store.bank_write_data*}
  "jet and candidate controls"   {u_result_store.jet_enable* u_result_store.jet_write\$* u_result_store.jet_address*
                                  u_result_store.gamma_enable* u_result_store.gamma_write\$* u_result_store.gamma_address*}
  "jet and candidate write data" {u_result_store.jet_write_data* u_result_store.gamma_write_data*}
  "readout frame word"           {u_readout_sequencer.ro_data* u_readout_sequencer.skid_data*}
  "memory test word"             {u_memory_test.word\[* u_memory_test.word\$*}
}

proc fail {message} {
  puts "bank_register_slack: FAIL, $message"
  exit 1
}

if {[catch {

  # Read views, the placed layout and constraints at the slow corner
  puts "bank_register_slack: reading $::env(SLACK_DEF) and $::env(SLACK_SDC)"
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
  }
  read_def $::env(SLACK_DEF)
  read_sdc $::env(SLACK_SDC)
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement

  # Report the worst slack into each group's D pins
  puts [format "  %-30s %6s %10s  %s" group flops "slack ns" "worst endpoint"]
  foreach {name patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        set pin [get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
        lappend pins {*}$pin
      }
    }
    if {[llength $pins] == 0} {
      fail "no register of group '$name' ($patterns)"
    }
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "  %-30s %6d %10.3f  %s" $name [llength $pins] $worst $worst_pin]
  }
  puts "bank_register_slack: PASS, every group found and timed"

} message]} {
  fail $message
}
