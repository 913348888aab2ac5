# ------------------------------------------------------------------------------
# tile_regions.tcl : functional units fenced in a 2 x 3 grid
# ------------------------------------------------------------------------------

# Data enter at the south, where the input FIFOs stand beside the feed pins
# and the output FIFO beside the result pins. The units sit above them in
# two columns of three rows, and the reduction unit lies across the tile
# above the grid, with the chain pins at its height. Only the units are
# fenced, for the first placement; the FIFOs and the reduction unit follow
# their pins, and the firing controller, the switch and the configuration
# gather in the channel between the columns. With the reduction unit below
# the grid or inside it, the units' sums and the firing controller's
# enables met at the grid's centre and overflowed M3 there by a few tracks.

set grid_channel  6.048
set unit_pattern  {^g_unit\\?\[(\d+)\\?\]}

# ==============================================================================
# Cells of each part
# ==============================================================================

# Registers and clock gates are known by name, and each other cell joins the
# part of the register nearest to it
proc part_of {name} {
  if {[regexp $::unit_pattern $name -> unit]} {
    return unit$unit
  }
  if {[regexp {^u_(fifo_a|fifo_b|fifo_out)} $name]} {
    return fifo
  }
  if {[regexp {^u_(chain|accumulate)} $name]} {
    return reduction
  }
  return other
}
set part [cells_by_part part_of]

set part_area [dict create]
dict for {inst label} $part {
  set master [$inst getMaster]
  dict set part_area $label [expr {([dict exists $part_area $label] ? [dict get $part_area $label] : 0.0) + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
dict for {label area} $part_area {
  puts [format "Part %-10s %8.1f um2" $label $area]
}

# ==============================================================================
# Grid
# ==============================================================================

# The bands share the core's height in proportion to their parts' areas:
# the FIFOs at the south, then the grid, whose rows are as tall as their
# larger unit needs, then the reduction unit. Boxes snap to sites and rows.
lassign $core_box core_left core_bottom core_right core_top
set core_width  [expr {$core_right - $core_left}]
set box_width   [expr {floor(($core_width - $grid_channel) / 2 / $site_width) * $site_width}]

set unit_count [llength [lsearch -all -glob [dict keys $part_area] unit*]]
set row_areas {}
for {set unit 0} {$unit < $unit_count} {incr unit 2} {
  set pair [lmap index [list $unit [expr {$unit + 1}]] {
    expr {[dict exists $part_area unit$index] ? [dict get $part_area unit$index] : 0.0}
  }]
  lappend row_areas [tcl::mathfunc::max {*}$pair]
}
set band_utilization [expr {(([dict get $part_area fifo] + [dict get $part_area reduction]) / $core_width + \
  [tcl::mathop::+ {*}$row_areas] / $box_width) / ($core_top - $core_bottom)}]
set fifo_height [expr {[dict get $part_area fifo] / $band_utilization / $core_width}]

proc snap_row {y} {
  global core_bottom row_height
  expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}
}

set row_bottom [snap_row [expr {$core_bottom + $fifo_height}]]
set region_report [open $report_dir/regions.txt w]
puts $region_report [format "bands at %.1f%% utilization" [expr {100 * $band_utilization}]]
for {set unit 0} {$unit < $unit_count} {incr unit 2} {
  set row_area [lindex $row_areas [expr {$unit / 2}]]
  set row_top [expr {min([snap_row [expr {$row_bottom + $row_area / $band_utilization / $box_width}]], $core_top)}]
  foreach column {0 1} {
    set index [expr {$unit + $column}]
    if {$index >= $unit_count} {
      continue
    }
    set left [expr {$column == 0 ? $core_left : $core_right - $box_width}]
    set box [list $left $row_bottom [expr {$left + $box_width}] $row_top]
    set members [fence_part $part unit$index unit_$index $box]
    puts $region_report [format "unit_%d %4d cells %7.1f um2 in %.3f %.3f %.3f %.3f" \
      $index $members [dict get $part_area unit$index] {*}$box]
  }
  set row_bottom $row_top
}
close $region_report
