# ------------------------------------------------------------------------------
# tile_outline.tcl : tile outline from the synthesized area
# ------------------------------------------------------------------------------

# The die is 1:4 and the core inside it, two rows and eight sites in from
# each edge, takes the cells at the set utilization. The die width is a
# whole number of sites and the height a whole number of rows.
set margin_x    0.432
set margin_y    0.540
set core_area   [expr {$cell_area / $core_utilization}]

# (w - 2 mx) (4 w - 2 my) = core area, solved for the die width w
set a [expr {$core_aspect}]
set b [expr {-2.0 * ($margin_y + $core_aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_width   [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set die_width   [expr {round($die_width / $site_width) * $site_width}]
set die_height  [expr {round($die_width * $core_aspect / $row_height) * $row_height}]

set die_box     [list 0 0 $die_width $die_height]
set core_box    [list $margin_x $margin_y \
  [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
set macro_halo  0

puts [format "Tile die %.3f x %.3f um, core %.1f um2 against %.1f um2 wanted" \
  $die_width $die_height \
  [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y)}] $core_area]
