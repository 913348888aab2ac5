# ------------------------------------------------------------------------------
# cluster.toml : sign-off configuration of the cluster top
# ------------------------------------------------------------------------------

include  = "signoff/cluster.limits.toml"
design   = "designs/cluster.json"
patience = 4

[files]
synth = "build/cluster/synth.v"
def   = "build/cluster/final.def"
gds   = "build/cluster/final.gds"

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cluster_shift.sdc"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "cgra_tile"
lef  = "build/tile/views/cgra_tile.lef"
gds  = "build/tile/views/cgra_tile.gds"
lib  = { slow = "build/tile/views/cgra_tile_ss.lib", typical = "build/tile/views/cgra_tile_tt.lib", fast = "build/tile/views/cgra_tile_ff.lib" }

# ==============================================================================
# Clock-domain crossings
# ==============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous reset pin, asserted at once and released through the two-flop reset synchronizer"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# ==============================================================================
# Power
# ==============================================================================

[power]
workload = "test=workload"
