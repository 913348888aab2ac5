# ------------------------------------------------------------------------------
# cluster.tcl : layout settings of the cluster top, by stage
# ------------------------------------------------------------------------------

set design      cgra_cluster
set tile_views  build/tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}
set macro_lefs  [list $tile_views/cgra_tile.lef]
set macro_libs  [list \
  slow [list $tile_views/cgra_tile_ss.lib] \
  fast [list $tile_views/cgra_tile_ff.lib]]

# ==============================================================================
# Floorplan
# ==============================================================================

# Utilization counts cells, tiles and SRAMs over the core
set core_utilization  0.62
set core_aspect       [expr {4.0 / 7.0}]
set tap_distance      25
set macro_halo        2.0

# Tiles in one row along the north edge, with plain channels between them:
# row pieces narrower than row_min_width are dropped, so the channels hold
# no cells
set tile_channel      10.0
set row_min_width     12.0

# The tiles' chain pins stand near their north edge, and the row's two ends
# (the dispatcher's words into tile 0, tile 7's token back to it) are 420 um
# apart. A channel of rows along the north edge, 36 M4 and M6 pitches tall,
# carries that token across the top of the row instead of through the
# south band, which made it 670 um long.
set north_channel     6.912

# Each slice under a tile pair, west to east: the stack of the even tile's
# banks (pins east), the feeder channel, the stack of the odd tile's banks
# (pins west), the staging bank (pins east) and the write-back channel
set feeder_channel    22.0
set staging_gap       2.0

# Stacked banks keep a gap of eight M4 tracks, since their M4 supply stripes
# and pins would break spacing across a bare abutment
set stack_gap         0.384

# Network pins at the south centre, bus and scan pins on the west edge of
# the south band
set network_pin_span  40.0
set edge_pin_layers   {M4 M6}
set south_pin_layers  {M5 M7}

# Supply mesh: rails on M1 and M2, straps on M5, M6 and M7, supply pins on M7.
# With the tiles at 52 mW each and the SRAMs at 4 and 7 mW, an M5 and M6
# pitch of 10.8 um gave 1.9% of drop and 5.4 um 0.74%, against the
# cluster's share of 1.4%; most of it lay along the rails of the south band.
set strap_pitch       5.4
set strap_m7_pitch    10.8
set strap_m7_width    0.544
set m7_cut_pitch      0.078

# ==============================================================================
# Placement
# ==============================================================================

set place_density     0.70
set placement_padding {}

# ==============================================================================
# Clock tree
# ==============================================================================

set clock_wire_layer  M5
set cts_args {
  -root_buf  BUFx12_ASAP7_75t_L
  -buf_list  {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
set cts_skew_limit    60

# ==============================================================================
# Routing
# ==============================================================================

set signal_layers     M2-M7
set clock_layers      M4-M7
set layer_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1}
set route_iterations  64

# ==============================================================================
# Repair
# ==============================================================================

set setup_margin      10
set hold_margin       6

# ==============================================================================
# Scan
# ==============================================================================

# Chains 0 to 3 run through the tiles in row order, then from tile 7 over
# the cluster's own core flops to the west edge; chain 4 holds the bus flops
set scan_plan {
  {core_clk {gen_tile[7].u_tile/scan_out[0]} scan_out[0] east_to_west 0}
  {core_clk {gen_tile[7].u_tile/scan_out[1]} scan_out[1] east_to_west 0}
  {core_clk {gen_tile[7].u_tile/scan_out[2]} scan_out[2] east_to_west 0}
  {core_clk {gen_tile[7].u_tile/scan_out[3]} scan_out[3] east_to_west 0}
  {ahb_hclk scan_in[4] scan_out[4] west_to_east 0}
}
set scan_never_last {*stage1*}
