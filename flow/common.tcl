# Views and database loading

# Read common settings
source [file join [file dirname [info script]] level.tcl]
source_settings common
set_thread_count $thread_count

# Inputs and results
set netlist $::env(FLOW_NETLIST)
set sdc_file $::env(FLOW_SDC)
set results $::env(FLOW_RESULTS)

# Read technology and cells
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# Read timing views, the slow corner unless a stage asks for more
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  read_liberty {*}$corner_option [dict get $cell_libs $corner]
  foreach master $sram_masters {
    read_liberty {*}$corner_option $sram_dir/lib/${master}_[dict get $sram_lib_corners $corner].lib
  }
}
