# ------------------------------------------------------------------------------
# cluster_regions.tcl : bus and command logic in the band west of the row
# ------------------------------------------------------------------------------

# The die is wider than the tile row with its channels, so bands stand free
# west and east of it from the south edge to the north. The west band takes
# the AHB-Lite slave, the command queue, the completion handshake and the
# dispatcher, beside the bus pins and tile 0's chain inputs, which the
# dispatcher drives. They are fenced for the first placement only. The
# east band holds fill and the supply mesh.

proc control_part {name} {
  if {[regexp {^u_(ahb_slave|cmd_queue|completion|dispatch)\y} $name]} {
    return control
  }
  return other
}
set part [cells_by_part control_part]

lassign $core_box core_left core_bottom core_right core_top
set band_right [expr {floor(($tile_left - $macro_halo - $core_left) / $site_width) * $site_width + $core_left}]
set control_box [list $core_left $core_bottom $band_right $core_top]
set members [fence_part $part control control $control_box]

set region_report [open $report_dir/regions.txt w]
puts $region_report [format "control %5d cells in %.3f %.3f %.3f %.3f" $members {*}$control_box]
close $region_report
