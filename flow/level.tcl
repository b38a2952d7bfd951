# Settings of the level being built: FLOW_SETTINGS lists folders, separated by ':', whose files of the same
# name are sourced in turn, so that a level's own settings stand over the common ones; without it, the
# common settings alone

set settings_dirs [list [file join [file dirname [info script]] settings]]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  set settings_dirs [split $::env(FLOW_SETTINGS) :]
}

proc source_settings {name} {
  set first [file join [lindex $::settings_dirs 0] $name.tcl]
  if {![file exists $first]} {
    error "settings: no $first"
  }
  foreach dir $::settings_dirs {
    set file [file join $dir $name.tcl]
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}
