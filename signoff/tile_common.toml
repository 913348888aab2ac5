# ------------------------------------------------------------------------------
# tile_common.toml : tile sign-off settings shared by both grades
# ------------------------------------------------------------------------------

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ==============================================================================
# Scan
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch open on the low phase, so the next tile's first flop gets half a period of hold"

[[crossing]]
scheme = "static"
from   = ["scan_en"]
reason = "scan enable changes only between test patterns with the clock quiet, and is held at 1 in shift mode"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# ==============================================================================
# Power
# ==============================================================================

# The rate run keeps the tile firing every cycle
[power]
workload = "test=rate"

# ==============================================================================
# Committed views
# ==============================================================================

# The abstract and timing models in views/ against those of this build, both
# headed by make views with the commit of the sources they come from
[[rebuilt]]
committed = "views/cgra_tile.lef"
built     = "build/tile/handoff/cgra_tile.lef"

[[rebuilt]]
committed = "views/cgra_tile_*.lib"
built     = "build/tile/handoff/cgra_tile_*.lib"
