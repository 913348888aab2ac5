# ------------------------------------------------------------------------------
# cluster_outline.tcl : cluster outline as frozen, checked against the tile
# ------------------------------------------------------------------------------

# The outline was sized at the RTL freeze for cells, tiles and SRAMs at 62%
# utilization, 7:4, with the die width a whole number of sites and the
# height a whole number of rows. The accelerator's floorplan rests on it, so
# both grades keep it. The tile row, the channel north of it and a south
# band for the stacked SRAMs must still fit inside the core.
set die_width   498.042
set die_height  284.580
set margin      2.16

set tile_master [[ord::get_db] findMaster cgra_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set stack_height [expr {2 * [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]] + $stack_gap}]

set row_width   [expr {8 * $tile_width + 7 * $tile_channel + 2 * $macro_halo}]
set band_least  [expr {$stack_height + 2 * $macro_halo + 5.0}]
if {$row_width + 2 * $margin > $die_width} {
  error [format "the tile row (%.3f um) does not fit the die width" $row_width]
}
if {$tile_height + $north_channel + $band_least + 2 * $margin > $die_height} {
  error "the tile row, the north channel and the SRAM band do not fit the die height"
}

set die_box     [list 0 0 $die_width $die_height]
set core_box    [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set core_area   [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "Cluster die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
