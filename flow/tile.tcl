# ------------------------------------------------------------------------------
# tile.tcl : layout settings of the hard tile, by stage
# ------------------------------------------------------------------------------

set design      cgra_tile
set macro_lefs  {}
set macro_libs  {slow {} fast {}}

# ==============================================================================
# Floorplan
# ==============================================================================

# Utilization counts the synthesized cells with their scan twins
set core_utilization  0.68
set core_aspect       4.0
set tap_distance      25
set row_min_width     0

# Supply straps: M1 and M2 follow the rails, M5 and M6 form the mesh, and
# the M6 straps are the block's supply pins. Most of the drop lies along the
# rails between M5 straps: at 52 mW an M5 pitch of 5.4 um gave 1.09% and
# 1.8 um 0.41%, against the tile's share of 0.6%.
set strap_m5_pitch    1.8
set strap_m6_pitch    5.4

# ==============================================================================
# Placement
# ==============================================================================

set place_density     0.76

# The full adders of the multipliers have eight pins in five sites; packed
# side by side in a unit they overflowed M2 by a track at global route
set placement_padding {FAx1_ASAP7_75t_* 1}

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_wire_layer  M5
set cts_args {
  -root_buf  BUFx12_ASAP7_75t_L
  -buf_list  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
set cts_skew_limit    40

# ==============================================================================
# Routing
# ==============================================================================

set signal_layers     M2-M6
set clock_layers      M4-M6
set layer_adjustments {M2 0.5 M3 0.1 M4 0.2 M5 0.1 M6 0.15}
set route_iterations  64

# ==============================================================================
# Repair
# ==============================================================================

# The hold margin covers flat timing, which reads 4 to 6 ps worse than the
# tile alone. The setup margin covers the minimum period that the tile's
# Liberty view states, which read 838.1 ps at SS when the tile alone met
# 833.3 ps with 0.4 ps to spare.
set setup_margin      25
set hold_margin       6

# ==============================================================================
# Scan
# ==============================================================================

# Four chains from the west edge to the east, each closed by a lockup latch
set scan_plan {
  {core_clk scan_in[0] scan_out[0] west_to_east 1}
  {core_clk scan_in[1] scan_out[1] west_to_east 1}
  {core_clk scan_in[2] scan_out[2] west_to_east 1}
  {core_clk scan_in[3] scan_out[3] west_to_east 1}
}
set scan_never_last {}
