# ------------------------------------------------------------------------------
# net_walk.tcl : net drivers, walks back and cell centres
# ------------------------------------------------------------------------------

# ==============================================================================
# Drivers
# ==============================================================================

proc driver_pin {net} {
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  return $driver
}

# The input that a walk back takes through inst, or "" where the walk stops
proc walk_input {inst through} {
  set master [[$inst getMaster] getName]
  foreach kind $through {
    switch $kind {
      buffers     {lassign {BUF* A}   pattern pin}
      inverters   {lassign {INV* A}   pattern pin}
      clock_gates {lassign {ICG* CLK} pattern pin}
      delay_cells {lassign {HB*  A}   pattern pin}
      default     {error "no cell kind $kind to walk through"}
    }
    if {[string match $pattern $master]} {
      return [$inst findITerm $pin]
    }
  }
  return ""
}

# What drives net once the cells of the kinds in through are passed: a pin
# {pin ITERM}, a port {port BTERM}, or {} for nothing. A net with an
# instance driver is followed even when it also reaches an output port.
proc walk_back {net through} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_pin $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports]} {
        return [list port [lindex $ports 0]]
      }
      return {}
    }
    set input [walk_input [$driver getInst] $through]
    if {$input eq ""} {
      return [list pin $driver]
    }
    set net [$input getNet]
  }
  return {}
}

# The port name behind net, or "" where a cell of another kind drives it
proc source_port {net through} {
  lassign [walk_back $net $through] kind object
  if {$kind ne "port"} {
    return ""
  }
  $object getName
}

# ==============================================================================
# Cells
# ==============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}
