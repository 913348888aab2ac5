# ------------------------------------------------------------------------------
# port_timing.tcl : the layout tool's own reading of the final port paths
# ------------------------------------------------------------------------------

# Opens the final database as the repair stages do (both corners, the hooks
# that come before repair) and writes each port's worst setup slack at the
# slow corner and hold slack at the fast corner, to be compared with sign-off's
# timer on the same layout.

set stage_input      $::env(BUILD_DIR)/6_final.odb
set clock_tree_built 1
source flow/load.tcl

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
run_hook before_repair

source flow/port_slack.tcl
write_port_slack $report_dir/6_final_layout_max.tsv max slow
write_port_slack $report_dir/6_final_layout_min.tsv min fast
