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
# build/eco/cluster/removed.txt, from which the 61 names below are copied.
[frozen]
start  = "build/cluster/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_watchdog.*", "u_ahb_slave.watchdog_limit*", "u_ahb_slave.stall_*", "_56658_",
          "_56396_", "_56395_", "_56397_", "_43610_", "_43560_", "_43558_", "_43556_", "_43553_",
          "_43551_", "_43549_", "_43546_", "_43545_", "_43604_", "_43602_", "hold26803", "_43541_",
          "_43540_", "_43539_", "_43538_", "_43536_", "_43535_", "_43537_", "_43600_", "_43598_",
          "_43596_", "_43594_", "_43592_", "_43590_", "_43588_", "_43586_", "_43584_", "_43582_",
          "_43534_", "_43533_", "_43532_", "_43580_", "_43578_", "_43576_", "_43574_",
          "rebuffer10399", "_43572_", "_43570_", "rebuffer10454", "rebuffer10455", "_43568_",
          "_43566_", "_43564_", "_43562_", "rebuffer10398", "_43547_", "_43554_", "_43542_",
          "_43529_", "_43528_", "_43527_", "_43517_", "_43526_", "_43525_", "_43524_", "_43519_"]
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
