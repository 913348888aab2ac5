# ------------------------------------------------------------------------------
# grt.tcl : global route and repair on its wires
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/3_cts.odb
set clock_tree_built 1
source flow/load.tcl

# ==============================================================================
# Global route
# ==============================================================================

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file $report_dir/4_grt_congestion.rpt
file delete -force $congestion_file
global_route -congestion_report_file $congestion_file -congestion_iterations 100 -allow_congestion -verbose

# Gcell edges of the congestion report whose usage exceeds their capacity,
# and the most tracks by which one does; the report also lists edges that
# only pass the adjusted capacity
proc overflow_edges {file} {
  if {![file exists $file]} {
    return {0 0}
  }
  set stream [open $file]
  set count 0
  set worst 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
    if {$usage > $capacity} {
      incr count
      set worst [expr {max($worst, $usage - $capacity)}]
    }
  }
  close $stream
  return [list $count $worst]
}
lassign [overflow_edges $congestion_file] overflow overflow_tracks

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -global_routing
run_hook before_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
lassign [overflow_edges $congestion_file] overflow overflow_tracks

stage_report 4_grt [list "Overflow" $overflow]

# Detailed routing starts only from a route without overflow, or with one
# gcell edge over by a single track, which the detailed router must then
# clear (it stops on any violation). In the cluster built with the output
# budgets of sign-off's timer, one horizontal edge over scratchpad slice 2's
# bank 0, at its pin edge, stayed one track over both after the incremental
# route and after a second full route, where nets of the network drain cross
# the bank on M6; the detailed router routed it with no violation.
if {$overflow > 1 || $overflow_tracks > 1} {
  write_db $build_dir/4_grt_overflow.odb
  error "global route ends with $overflow overflowing gcell edges"
}
write_db $build_dir/4_grt.odb
