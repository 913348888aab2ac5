# ------------------------------------------------------------------------------
# tile_outline.tcl : tile outline as frozen with its pins
# ------------------------------------------------------------------------------

# The outline was sized at the RTL freeze for the cells at 68% utilization,
# 1:4, with the die width a whole number of sites and the height a whole
# number of rows. The cluster's floorplan and every chain pin rest on it, so
# both grades keep it, and the utilization follows the cells.
set die_width   44.118
set die_height  176.580
set margin_x    0.432
set margin_y    0.540

set die_box     [list 0 0 $die_width $die_height]
set core_box    [list $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set macro_halo  0

set core_area   [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}]
puts [format "Tile die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * $cell_area / $core_area}]]
