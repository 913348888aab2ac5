# ------------------------------------------------------------------------------
# cluster.toml : sign-off configuration of the cluster top
# ------------------------------------------------------------------------------

include  = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design   = "designs/cluster.json"
patience = 4

# A layout of another folder is judged with -D layout=FOLDER
[vars]
layout = "build/cluster"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"
