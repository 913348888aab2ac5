# ------------------------------------------------------------------------------
# route.tcl : detailed route
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/4_grt.odb
set clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc       $report_dir/5_route_drc.rpt \
  -droute_end_iter  $route_iterations \
  -verbose          1

set violations [detailed_route_num_drvs]
write_db  $build_dir/5_route.odb
write_def $build_dir/5_route.def

# Timing takes the extraction once it is read back
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_route.spef
read_spef  $build_dir/5_route.spef
stage_report 5_route [list "DRC" $violations]
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/5_route.v

# A route with violations goes no further, so that an edge that global
# routing left a track over is known to be cleared
if {$violations > 0} {
  error "detailed route ends with $violations violations"
}
