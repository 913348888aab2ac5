# ------------------------------------------------------------------------------
# tile.toml : sign-off configuration of the hard tile
# ------------------------------------------------------------------------------

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
def   = "build/tile/final.def"
gds   = "build/tile/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ==============================================================================
# Port budgets
# ==============================================================================

# The tile's own budgets, derived in its functional constraints: 500 ps
# outside each south port, 560 ps outside the west and east outputs and
# 400 ps outside the west and east inputs, which carry hold delay, -60 ps of
# hold margin on those inputs, and the half-period scan path behind each
# chain's lockup latch, which also holds scan_in until 350 ps after the
# rising edge.

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.29]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.35, 0.58]

[[timing.port]]
name      = ["west_*", "east_*"]
modes     = ["func"]
input_ns  = [-0.06, 0.40]
output_ns = [0.0, 0.56]

# scan_en is a static input in the functional mode, bounded by one period
[[timing.port]]
name      = ["scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Shift mode: scan_in comes from the neighbour's lockup latch, half the
# 10 ns period after the rising edge, as derived in the shift constraints
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [4.9, 5.2]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

# Shift mode: 20% of the 10 ns period outside every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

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
