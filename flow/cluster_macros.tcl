# ------------------------------------------------------------------------------
# cluster_macros.tcl : tile row along the north, SRAM slices in the south band
# ------------------------------------------------------------------------------

lassign $core_box core_left core_bottom core_right core_top
set sram_width   [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set sram_height  [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

# Tiles land on the M5 pitch across and on a common M4 and M6 pitch upward,
# so that their pins stay on the cluster's tracks
set pitch_x 0.048
set pitch_y 0.192

proc instances_of {master} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$::block findInst $name] setPlacementStatus FIRM
}

# ==============================================================================
# Tile row
# ==============================================================================

set tiles      [instances_of cgra_tile]
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $pitch_x) * $pitch_x}]
set row_span   [expr {7 * $tile_pitch + $tile_width}]
set tile_left  [expr {round(($core_left + $core_right - $row_span) / 2 / $pitch_x) * $pitch_x}]
set tile_y     [expr {floor(($core_top - $north_channel - $tile_height) / $pitch_y) * $pitch_y}]

set tile_index 0
foreach tile $tiles {
  place_fixed $tile [expr {$tile_left + $tile_index * $tile_pitch}] $tile_y R0
  incr tile_index
}
puts [format "Tile row at y %.3f, pitch %.3f, channels %.3f um" $tile_y $tile_pitch [expr {$tile_pitch - $tile_width}]]

# ==============================================================================
# SRAM slices
# ==============================================================================

# Slice p sits under tiles 2p and 2p+1. Banks 0 and 1 of a slice feed the even
# tile and banks 2 and 3 the odd one; each pair is stacked, and the stacks
# face each other across the feeder channel
foreach bank [instances_of fakeram_256x64] {
  regexp {gen_slice\\?\[(\d+)\\?\]\.gen_bank\\?\[(\d+)\\?\]} $bank -> slice index
  set slice_left [expr {$tile_left + 2 * $slice * $tile_pitch}]
  set y [expr {$core_bottom + ($index % 2) * ($sram_height + $stack_gap)}]
  if {$index < 2} {
    place_fixed $bank $slice_left $y MY
  } else {
    place_fixed $bank [expr {$slice_left + $sram_width + $feeder_channel}] $y R0
  }
}

# The staging bank stands back to back with the odd tile's stack and faces
# the write-back channel to its east
foreach bank [instances_of fakeram_256x128] {
  regexp {gen_bank\\?\[(\d+)\\?\]} $bank -> slice
  set slice_left [expr {$tile_left + 2 * $slice * $tile_pitch}]
  place_fixed $bank [expr {$slice_left + 2 * $sram_width + $feeder_channel + $staging_gap}] $core_bottom MY
}

# ==============================================================================
# Pin edges
# ==============================================================================

# Cells kept off a strip along each bank's pin edge leave the pins' wires
# their low layers; crowded there, they climbed to M6 over the bank and
# overflowed it by a track. A strip as wide as the halo still left one
# track over on the bank beside the network write pins, whose output
# registers crowd its pin edge, so the strip is twice that. The strips are
# hard: a soft one stops global placement only, and the layouts built before
# held over 2,200 repair, hold and clock buffers in them.
set pin_strip [expr {2 * $macro_halo}]
# The rows end a halo from the bank, where the row-end cells stand; the hard
# strip begins two of their widths further out, so it holds none of them
set strip_start [expr {$macro_halo + 2 * [ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]}]
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] left bottom right top
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$right + $strip_start}] $bottom [expr {$right + $pin_strip}] $top]
  } else {
    set strip [list [expr {$left - $pin_strip}] $bottom [expr {$left - $strip_start}] $top]
  }
  create_blockage -region $strip
}
