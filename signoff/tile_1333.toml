# ------------------------------------------------------------------------------
# tile_1333.toml : sign-off of the hard tile at 1.333 GHz
# ------------------------------------------------------------------------------

include = ["signoff/tile_1333.limits.toml", "signoff/tile_common.toml"]
design  = "build/designs/tile_1333.json"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]
vars = { CORE_PERIOD_PS = "750" }

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]
vars = { CORE_PERIOD_PS = "750" }

# ==============================================================================
# Port budgets
# ==============================================================================

# The tile's own budgets at a 750 ps period, as derived in its functional
# constraints: 110 ps between two tiles and 210 ps inside the sender on a
# chain path, 308 ps inside the tile on a south path, hold delay for 35 ps
# on the chain inputs, and the half-period scan path behind each chain's
# lockup latch.

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.22]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.315, 0.6]

[[timing.port]]
name      = ["west_*", "east_*"]
modes     = ["func"]
input_ns  = [-0.035, 0.32]
output_ns = [-0.025, 0.515]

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
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]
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
