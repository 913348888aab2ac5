# ------------------------------------------------------------------------------
# cluster_outline.tcl : cluster outline from the tile's real outline
# ------------------------------------------------------------------------------

# The die is 7:4 and its core, 2.16 um in from each edge, holds cells, tiles
# and SRAMs at the set utilization. The tile row, the channel north of it and
# a south band for the stacked SRAMs must fit; where they do not, the die
# grows at the same aspect.
set margin      2.16
set tile_master [[ord::get_db] findMaster cgra_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set stack_height [expr {2 * [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]] + $stack_gap}]

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]

# (w - 2 m) (a w - 2 m) = core area, solved for the die width w
set a $core_aspect
set b [expr {-2.0 * $margin * (1.0 + $core_aspect)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width  [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set row_width  [expr {8 * $tile_width + 7 * $tile_channel + 2 * $macro_halo}]
set band_least [expr {$stack_height + 2 * $macro_halo + 5.0}]
set die_width  [expr {max($die_width, $row_width + 2 * $margin)}]
set die_width  [expr {max($die_width, ($tile_height + $north_channel + $band_least + 2 * $margin) / $core_aspect)}]

set die_width  [expr {round($die_width / $site_width) * $site_width}]
set die_height [expr {round($die_width * $core_aspect / $row_height) * $row_height}]

set die_box    [list 0 0 $die_width $die_height]
set core_box   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "Cluster die %.3f x %.3f um, core %.1f um2 against %.1f um2 wanted" \
  $die_width $die_height \
  [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}] $core_area]
