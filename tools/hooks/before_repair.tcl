# ------------------------------------------------------------------------------
# before_repair.tcl : port budgets in laypnr as sign-off's timer reads them
# ------------------------------------------------------------------------------

# Sourced once the clock tree is built and the parasitics are estimated,
# before each repair.
#
# Port budgets are set against a reference register (-reference_pin), the
# register whose clock arrival is nearest the mean of the tree (the helper
# that the constraints source). laypnr differs from sign-off's timer twice:
#
# - Choice of register. laypnr holds the slow and fast corners at once, and
#   the helper then takes the register nearest the mean at both; sign-off
#   times one corner a session and takes the register nearest that corner's
#   mean. In the cluster the two choices lay 9.4 ps apart at the slow corner
#   and 4.7 ps at the fast one, on every network port.
# - Outputs. laypnr times an output delay from the reference's early clock
#   arrival for setup and its late one for hold, and credits clock
#   reconvergence between the reference and the launching register.
#   Sign-off's timer takes the late arrival for setup and the early one for
#   hold, with no credit. On run 027's final tile at SS, laypnr read the chain
#   and south outputs 25 ps tighter than sign-off and scan_out 39 ps tighter.
#
# So each input delay is set again against the register that sign-off picks
# at the slow corner for -max and at the fast corner for -min (laypnr times an
# input's reference as sign-off does). Each output delay is set again without
# a reference register, with that register's arrival folded into the value:
# its late arrival at the slow corner for -max and its early arrival at the
# fast corner for -min. An output port with no reference pin carries no
# clock latency in laypnr, so setup at the slow corner and hold at the fast
# corner then read as in sign-off. Setup at the fast corner and hold at the
# slow corner read looser than sign-off by the reference's change of arrival
# between corners (about 100 ps); those two are left to sign-off's timer.

namespace eval ::port_reference {}

# Early and late arrival in ps of a clock edge at a pin in one scene
proc ::port_reference::arrival {pin clock clock_fall scene} {
  sta::with_output_to_variable report \
    [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  set mark [expr {$clock_fall ? "v" : "^"}]
  if {![regexp "\\($clock \\$mark\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
    error "before_repair: no arrival of $clock $mark at $pin in scene $scene"
  }
  return [list $early $late]
}

# The register that sign-off's one-corner session takes for a clock: the
# helper's sinks of that scene, the one nearest their mean, the first by name
# among equals
proc ::port_reference::signoff_choice {clock scene} {
  if {[info commands ::clock_arrival::sinks] eq "" || [info commands ::clock_arrival::mean] eq ""} {
    error "before_repair: the constraints' helper procs are not loaded"
  }
  set found [::clock_arrival::sinks $clock]
  if {![dict exists $found $scene]} {
    error "before_repair: no sinks of $clock in scene $scene"
  }
  set pins [dict get $found $scene]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins {list [expr {abs($time - $mean)}] [get_full_name $pin]}]
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

proc ::port_reference::apply {} {
  if {!$::clock_tree_built} {
    return
  }
  set sdc_copy [file join $::report_dir port_reference.sdc]
  write_sdc -digits 6 $sdc_copy
  set stream [open $sdc_copy]
  set lines [split [read $stream] \n]
  close $stream

  # Budgets by (direction, clock, edge, ports): {max value min value}
  set budgets [dict create]
  set pattern {^set_(input|output)_delay ([-0-9.e]+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp $pattern $line -> direction value clock flags reference ports]} {
      if {[string match "*-reference_pin*" $line]} {
        error "before_repair: unread port delay: $line"
      }
      continue
    }
    set clock_fall [expr {[string first "-clock_fall" $flags] >= 0}]
    if {[string first "-rise" $flags] >= 0 || [string first "-fall " "$flags "] >= 0} {
      error "before_repair: a port delay of one edge is not handled: $line"
    }
    if {[string first "-max" $flags] >= 0} {
      set kind max
    } elseif {[string first "-min" $flags] >= 0} {
      set kind min
    } else {
      error "before_repair: port delay with neither -max nor -min: $line"
    }
    dict set budgets [list $direction $clock $clock_fall $ports] $kind $value
  }

  set choices [dict create]
  set arrivals [dict create]
  set counts {input 0 output 0}
  dict for {key values} $budgets {
    lassign $key direction clock clock_fall ports
    if {![dict exists $values max] || ![dict exists $values min]} {
      error "before_repair: $ports has only one of -max and -min"
    }
    if {![dict exists $choices $clock]} {
      dict set choices $clock [list [::port_reference::signoff_choice $clock slow] \
                                    [::port_reference::signoff_choice $clock fast]]
    }
    lassign [dict get $choices $clock] slow_pin fast_pin
    set edge [expr {$clock_fall ? [list -clock_fall] : {}}]
    set port_list [get_ports $ports]
    if {$direction eq "input"} {
      unset_input_delay -clock $clock {*}$edge $port_list
      set_input_delay -clock $clock {*}$edge -max -add_delay -reference_pin [get_pins $slow_pin] \
        [dict get $values max] $port_list
      set_input_delay -clock $clock {*}$edge -min -add_delay -reference_pin [get_pins $fast_pin] \
        [dict get $values min] $port_list
    } else {
      set edge_key [list $clock $clock_fall]
      if {![dict exists $arrivals $edge_key]} {
        set late  [lindex [::port_reference::arrival $slow_pin $clock $clock_fall slow] 1]
        set early [lindex [::port_reference::arrival $fast_pin $clock $clock_fall fast] 0]
        dict set arrivals $edge_key [list $late $early]
      }
      lassign [dict get $arrivals $edge_key] late early
      unset_output_delay -clock $clock {*}$edge $port_list
      set_output_delay -clock $clock {*}$edge -max -add_delay \
        [expr {[dict get $values max] - $late}] $port_list
      set_output_delay -clock $clock {*}$edge -min -add_delay \
        [expr {[dict get $values min] - $early}] $port_list
    }
    dict incr counts $direction
  }
  dict for {clock pins} $choices {
    puts "before_repair: $clock referred to [lindex $pins 0] at slow, [lindex $pins 1] at fast"
  }
  dict for {edge_key times} $arrivals {
    lassign $edge_key clock clock_fall
    puts [format "before_repair: outputs of %s%s: late %.1f ps at slow, early %.1f ps at fast" \
            $clock [expr {$clock_fall ? " fall" : ""}] {*}$times]
  }
  puts "before_repair: [dict get $counts input] input and [dict get $counts output] output delays set again"
}

::port_reference::apply
