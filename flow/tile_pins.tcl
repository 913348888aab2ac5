# ------------------------------------------------------------------------------
# tile_pins.tcl : chain pins on west and east, feed pins on south
# ------------------------------------------------------------------------------

set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# ==============================================================================
# Chain pins
# ==============================================================================

# West ports in bus order, each paired with the east port that mirrors it
set west_ports {}
foreach pattern {west_psum_valid west_psum_flags west_psum_data
                 west_psum_credit west_cfg_valid west_cfg_data
                 west_token_valid west_token_tag} {
  set bits [lsort -dictionary -unique [lmap port [get_ports $pattern] {get_name $port}]]
  lappend west_ports {*}$bits
}

# M6 straps are supply pins, so an M6 chain pin must clear them
set strap_clearance 0.1
set m6_blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_blocked [list \
          [expr {[ord::dbu_to_microns [$box yMin]] - $strap_clearance}] \
          [expr {[ord::dbu_to_microns [$box yMax]] + $strap_clearance}]]
      }
    }
  }
}

proc snap_to_track {y offset pitch} {
  expr {$offset + round(($y - $offset) / $pitch) * $pitch}
}

proc m6_clear {y} {
  foreach range $::m6_blocked {
    if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
      return 0
    }
  }
  return 1
}

proc place_pair {west layer y report} {
  set east [string map {west_ east_ scan_in scan_out} $west]
  place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list $::die_width $y] -force_to_die_boundary
  puts $report [format "%-24s %-24s %s %.3f" $west $east $layer $y]
}

# Pins alternate between M4 and M6, half a step apart, and an M6 slot that
# meets a strap is taken on M4
set slot_pitch [expr {$chain_pin_step / 2}]
set band_start [expr {$die_height * $chain_band_centre - [llength $west_ports] * $slot_pitch / 2}]
set chain_pin_report [open $report_dir/chain_pins.txt w]
set slot 0
foreach west $west_ports {
  set y [expr {$band_start + $slot * $slot_pitch}]
  set layer [lindex $chain_pin_layers [expr {$slot % 2}]]
  if {$layer eq "M6"} {
    set y [snap_to_track $y 0.016 0.064]
    if {![m6_clear $y]} {
      set layer M4
    }
  }
  if {$layer eq "M4"} {
    set y [snap_to_track $y 0.012 0.048]
  }
  place_pair $west $layer $y $chain_pin_report
  incr slot
}

# Scan chain i fills the i-th quarter of the flops by height, so its pins
# sit at that quarter's middle, where the chain starts and ends
set core_bottom [lindex $core_box 1]
set core_height [expr {[lindex $core_box 3] - $core_bottom}]
for {set chain 0} {$chain < [llength $scan_plan]} {incr chain} {
  set y [expr {$core_bottom + ($chain + 0.5) * $core_height / [llength $scan_plan]}]
  place_pair "scan_in\[$chain\]" M4 [snap_to_track $y 0.012 0.048] $chain_pin_report
}
close $chain_pin_report

# ==============================================================================
# South pins
# ==============================================================================

# Groups from west to east, each over a share of the edge in proportion to
# its pins and ten more, so that a small group still clears a strap: FIFO A
# and B feeds, then clock, reset and scan enable at the centre, then the
# result port
set south_groups [list \
  [get_ports {feed_a_*}] \
  [get_ports {feed_b_*}] \
  [get_ports {core_clk core_rst_n scan_en}] \
  [get_ports {result_*}]]

set south_weight 0
foreach group $south_groups {
  incr south_weight [expr {[llength $group] + 10}]
}
set edge_start [expr {0.08 * $die_width}]
set edge_span  [expr {0.84 * $die_width}]
set x $edge_start
foreach group $south_groups {
  set share [expr {$edge_span * ([llength $group] + 10) / $south_weight}]
  set names [lmap port $group {get_name $port}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $x [expr {$x + $share}]]
  set x [expr {$x + $share}]
}

place_pins -hor_layers M4 -ver_layers $south_pin_layer \
  -min_distance $south_pin_tracks -min_distance_in_tracks
