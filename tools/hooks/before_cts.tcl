# ------------------------------------------------------------------------------
# before_cts.tcl : laypnr options for the clock tree
# ------------------------------------------------------------------------------

# The tree builder spends skew on data paths unless a limit is given
lappend cts_args -max_skew $cts_skew_limit
