# Guadalope-CGRA tile, 1.333 GHz grade: the specification's limits for the hard tile
kind = "block"
kit  = "asap7"

# Planned size: twice the tile's own estimate of 36,000 cells
cells = 72000

[limits]
# The cluster's 2% static drop is shared: 0.6% inside the tile, 1.4% at the cluster
ir_drop_pct = 0.6

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: 1.333 GHz at SS, one 128-bit beat per cycle
# of an LPDDR5X-10667 x16 channel
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.75
uncertainty_ns = [0.008, 0.025]

# Scan shift at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# Same outline as the 1.2 GHz grade, so the tile drops into the same cluster
# floorplan: 1:4 at 68% utilization, 44.12 x 176.58 um
[[goal]]
figure = "die_area_um2"
max    = 7830
