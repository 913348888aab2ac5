# ------------------------------------------------------------------------------
# flat_timing.tcl : tile boundary slacks and clock arrivals, one view
# ------------------------------------------------------------------------------

sta::set_thread_count 4

set view      $::env(FLAT_VIEW)
set out_file  $::env(FLAT_OUT)

# ==============================================================================
# Libraries and netlists
# ==============================================================================

source flow/platform.tcl
foreach lib [concat [dict get $corner_libs $::env(FLAT_CORNER)] $sram_libs] {
  read_liberty $lib
}
if {$view eq "liberty"} {
  read_liberty $::env(FLAT_TILE_LIB)
} else {
  read_verilog $::env(FLAT_TILE_NETLIST)
}
read_verilog $::env(FLAT_CLUSTER_NETLIST)
link_design cgra_cluster

set tiles [get_cells * -filter "ref_name == cgra_tile"]
if {[llength $tiles] == 0} {
  error "no cgra_tile instance in the cluster netlist"
}

# Tile inputs that the row ties off (tile 0's west and tile 7's east ports)
# are left open, in both views. A constant there switches off paths inside a
# flat tile that the view, written for any context, must still cover, so the
# two would be compared on different paths.
set tied_pins 0
foreach tie [get_cells * -filter "ref_name =~ TIE*"] {
  foreach net [get_nets -of_objects [get_pins -of_objects $tie]] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "cgra_tile"} {
        disconnect_pin $net $pin
        incr tied_pins
      }
    }
  }
}
puts "flat_timing: $tied_pins tied tile inputs left open"

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# The driver passes both files; empty names serve only a trial without wires
if {$::env(FLAT_CLUSTER_SPEF) ne ""} {
  read_spef $::env(FLAT_CLUSTER_SPEF)
}
if {$view eq "flat" && $::env(FLAT_TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
  }
}

# Port delays count from the register nearest the mean clock arrival. Flat,
# that mean takes in every tile register and picks another reference than
# with the tile views (47 ps earlier at SS), which moved the cluster's own
# scan_in paths. The flat view takes the registers that the Liberty view chose.
if {$view eq "flat" && [info exists ::env(FLAT_REFERENCES)]} {
  proc keep_references {command code result operation} {
    if {[info commands at_mean_arrival] ne "" && [file tail [lindex $command end]] eq "sdc.tcl"} {
      proc at_mean_arrival {name} {
        if {![dict exists $::env(FLAT_REFERENCES) $name]} {
          error "the Liberty view named no reference register for $name"
        }
        set label [dict get $::env(FLAT_REFERENCES) $name]
        set ::clock_arrival::chosen($name,$label) [sta::find_pin $label]
        list -clock $name -reference_pin $::clock_arrival::chosen($name,$label)
      }
    }
  }
  trace add execution source leave keep_references
}

# Clock reconvergence credit is left out in both views. A pin's slack keeps
# only part of it (10 ps at SS between tiles on one clock branch), where a
# Liberty input, being an endpoint, keeps all of it. A tile-crossing path
# has its common clock point in the top's tree in both views, so the credit
# is equal in both and the difference does not depend on it.
set sta_crpr_enabled 0

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null

# ==============================================================================
# Boundary slacks
# ==============================================================================

# Leaf pins and output ports that take a net's value, through hierarchical
# pins into blocks
proc leaf_loads {net skip} {
  set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_full_name $pin] eq $skip || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne ""} {
        lappend loads {*}[leaf_loads $inner ""]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e20} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return none
  }
  format %.2f [tcl::mathfunc::min {*}$values]
}

# Worst path through one tile pin: slack, start, end, and the arrival where
# the path crosses the tile's edge. That is the last point outside the tile
# for an input and the last point inside it for an output, so the two views
# differ there only by the side that the path starts on.
proc worst_path {instance port check view} {
  set pin [get_pins $instance/$port]
  set direction [get_property $pin direction]
  if {$view eq "liberty" && $direction eq "input"} {
    set ends [find_timing_paths -to $pin -path_delay $check -sort_by_slack -group_path_count 1]
  } else {
    set ends [find_timing_paths -through $pin -path_delay $check -sort_by_slack -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return [list none - - - none none]
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set edge_pin -
  set edge_arrival none
  set inside_before 0
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set inside [expr {[string first "$instance/" $name] == 0}]
    if {$direction eq "input" && $inside} {
      break
    }
    if {$direction eq "output" && !$inside && $inside_before} {
      break
    }
    if {$direction eq "input" || $inside} {
      set edge_pin $name
      set edge_arrival [format %.2f [get_property $point arrival]]
    }
    set inside_before $inside
  }
  set last [lindex $points end]
  list [format %.2f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $edge_pin $edge_arrival [format %.2f [get_property $last arrival]]
}

set out [open $out_file w]
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts $out [join [list REFERENCE [lindex [split $key ,] 0] [get_full_name $pin]] "\t"]
}

# A detail run reports the worst path through each listed pin and stops
if {[info exists ::env(FLAT_DETAIL)]} {
  set channel [open $::env(FLAT_DETAIL)]
  set items [split [string trim [read $channel]] "\n"]
  close $channel
  foreach item $items {
    lassign [split $item "\t"] instance port check
    puts $out [join [concat DETAIL $instance $port $check [worst_path $instance $port $check $view]] "\t"]
  }
  puts $out "END"
  close $out
  exit
}

foreach tile $tiles {
  set instance [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "core_clk"} {
      continue
    }
    set direction [get_property $pin direction]
    if {$view eq "liberty"} {
      set far [list $pin]
    } elseif {$direction eq "input"} {
      set far [leaf_loads [get_nets -quiet $instance/$port] ""]
    } else {
      set far [leaf_loads [get_nets -quiet -of_objects $pin] [get_full_name $pin]]
    }
    puts $out [join [list PIN $instance $port $direction [worst $far slack_max] [worst $far slack_min]] "\t"]
  }
}

# ==============================================================================
# Clock arrivals
# ==============================================================================

proc rise_arrival {pin} {
  sta::with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    return [list $clock $early $late]
  }
  return {}
}

foreach tile $tiles {
  set arrival [rise_arrival [get_pins [get_full_name $tile]/core_clk]]
  if {$view eq "liberty" && [llength $arrival]} {
    puts $out [join [list TILECLOCK [get_full_name $tile] {*}$arrival] "\t"]
  }
}

# Registers only: macros and tile views are no sinks of the tree
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]]
      || [string match {cgra_tile} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set arrival [rise_arrival $pin]
  if {[llength $arrival]} {
    puts $out [join [list CLOCK [get_full_name $pin] {*}$arrival] "\t"]
  }
}
puts $out "END"
close $out
