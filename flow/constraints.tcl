# Constraint checks

# Read constraints, failing on any that match nothing
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|does nothing|empty)} $sdc_messages]
if {$unmatched > 0} {
  error "$sdc_file has constraints that match nothing ($unmatched warnings)"
}

# Read wire values and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Fail on unclocked registers and unconstrained endpoints
proc check_constraints {report} {
  check_setup -verbose -no_clock -unconstrained_endpoints > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {[regexp {[1-9]\d* (unclocked|unconstrained)} $text]} {
    puts $text
    error "timing checks failed, see $report"
  }
  puts "Constraints: no unclocked register and no unconstrained endpoint"
}
