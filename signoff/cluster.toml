# ------------------------------------------------------------------------------
# cluster.toml : sign-off of the cluster top at 1.2 GHz
# ------------------------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml", "signoff/cluster_tests.toml"]
design   = "designs/cluster.json"
patience = 4

# A layout of another folder is judged with -D layout=FOLDER
[vars]
layout = "build/cluster"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]
vars = { CORE_PERIOD_PS = "833.3" }

# ==============================================================================
# Hard tile
# ==============================================================================

# The tile as signed off at the same grade
[[macro]]
name   = "cgra_tile"
lef    = "build/tile/views/cgra_tile.lef"
gds    = "build/tile/views/cgra_tile.gds"
lib    = { slow = "build/tile/views/cgra_tile_ss.lib", typical = "build/tile/views/cgra_tile_tt.lib", fast = "build/tile/views/cgra_tile_ff.lib" }
report = "build/signoff/tile/report.json"
