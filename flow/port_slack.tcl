# ------------------------------------------------------------------------------
# port_slack.tcl : worst slack at each port, for comparing two timers
# ------------------------------------------------------------------------------

# Writes one line a port: its name and the worst slack in ps, late (max) or
# early (min), of the paths that start at an input port or end at an output
# port, in the named scene or in the session's only one. A port with no
# constrained path (a clock, or an input held by case analysis) is written as
# such, so that the comparison sees it.
proc write_port_slack {file delay {scene ""}} {
  set options [list -path_delay $delay]
  if {$scene ne ""} {
    lappend options -scenes $scene
  }
  set stream [open $file w]
  foreach {direction ports} [list -from [all_inputs] -to [all_outputs]] {
    foreach port [lsort [lmap port $ports {get_full_name $port}]] {
      set path [lindex [find_timing_paths $direction [get_ports $port] {*}$options] 0]
      if {$path eq ""} {
        puts $stream "$port\tunconstrained"
      } else {
        puts $stream [format "%s\t%.2f" $port [get_property $path slack]]
      }
    }
  }
  close $stream
}
