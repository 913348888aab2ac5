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
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
