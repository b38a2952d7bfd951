# Scaled extraction rules

# Write a copy of the extraction rules with every capacitance scaled
# The sign-off extracts with the platform's nominal rules and scales capacitance for its slow and fast corners.
proc write_scaled_rules {source target factor} {
  set input [open $source]
  set output [open $target w]
  while {[gets $input line] >= 0} {
    if {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
        && [string is double -strict $distance] && [string is double -strict $resistance]} {
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
    }
    puts $output $line
  }
  close $input
  close $output
}
