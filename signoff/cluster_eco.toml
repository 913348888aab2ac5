# ------------------------------------------------------------------------------
# cluster_eco.toml : sign-off of the cluster's watchdog ECO
# ------------------------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
name     = "cluster-eco"
design   = "build/eco/cluster.json"
patience = 4

[files]
synth = "build/eco/synth.v"
def   = "build/eco/cluster/final.def"
gds   = "build/eco/cluster/final.gds"

# ==============================================================================
# Frozen release 1.0 layout
# ==============================================================================

# The ECO starts from release 1.0's routed cluster. The new registers keep
# their RTL names and join the clock tree, and the gates of the replaced
# cones that nothing reads any more are removed. The ECO stage lists them in
# build/eco/cluster/removed.txt.
[frozen]
start  = "build/cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_watchdog.*", "u_ahb_slave.watchdog_limit*", "u_ahb_slave.stall_*"]
reason = "the watchdog's new registers join the clock tree, and the replaced cones' dead gates are removed"

# The patch's synthesized cones hold 614 cells (98 registers, 516 gates)
# that the ECO copies in. Half as many again is left for hold and slew
# buffers and the clock leaves of the new registers, and each copied cell
# may reroute three nets.
[[goal]]
figure = "cells_added"
max    = 920

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1840

# ==============================================================================
# Watchdog crossings
# ==============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_watchdog.limit_request*", "u_watchdog.limit_acknowledge*",
          "u_watchdog.stall_request*", "u_watchdog.stall_acknowledge*"]
reason = "watchdog limit and stall report handshakes, each bit through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_watchdog.limit_hold*"]
reason = "watchdog limit, held still from the request until the acknowledge returns and loaded into the core only when the synchronized request rises"
