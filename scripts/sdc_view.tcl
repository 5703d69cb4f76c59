# Prints the commands that a constraints file gives a tool, one a line, with every SDC command
# recorded instead of run. A stamp on this view changes when the constraints change for the tool
# that reads them, and not when a comment or a block for another mode does.
# usage: tclsh scripts/sdc_view.tcl FILE [NAME=VALUE ...], each NAME=VALUE an environment setting

set sdc_file [lindex $argv 0]
unset -nocomplain ::env(SIGNOFF_MODE) ::env(LANE_VIEW)
foreach setting [lrange $argv 1 end] {
  regexp {^([^=]+)=(.*)$} $setting -> name value
  set ::env($name) $value
}

set ::view {}
proc unknown {args} {
  lappend ::view $args
  return [list <[lindex $args 0]> {*}[lrange $args 1 end]]
}

# the tool's own helpers are named, not read
rename source tcl_source
proc source {path} {
  lappend ::view [list source $path]
}

if {[catch {tcl_source $sdc_file} message]} {
  puts stderr "sdc_view: $sdc_file: $message"
  exit 1
}
foreach command $::view {
  puts $command
}
