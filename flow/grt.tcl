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

# Gcell edges of the congestion report whose usage exceeds their capacity;
# the report also lists edges that only pass the adjusted capacity
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set count 0
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
    if {$usage > $capacity} {
      incr count
    }
  }
  close $stream
  return $count
}
set overflow [overflow_count $congestion_file]

# ==============================================================================
# Repair
# ==============================================================================

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set overflow [overflow_count $congestion_file]
stage_report 4_grt [list "Overflow" $overflow]

# Detailed routing starts only from a route without overflow
if {$overflow > 0} {
  write_db $build_dir/4_grt_overflow.odb
  error "global route ends with $overflow overflowing gcell edges"
}
write_db $build_dir/4_grt.odb
