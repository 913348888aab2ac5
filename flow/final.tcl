# ------------------------------------------------------------------------------
# final.tcl : ECO on the routed design, fill and hand-off files
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/5_route.odb
set clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/6_final_routed.spef
read_spef  $build_dir/6_final_routed.spef
run_hook before_repair
stage_report 6_final_routed

# ==============================================================================
# ECO
# ==============================================================================

source flow/eco.tcl

# ==============================================================================
# Fill and supplies
# ==============================================================================

# The SRAMs' pin strips are filled too, or the wells of a channel's rows
# between two strips reach no tap
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Plain fillers only: decap cells placed after routing can crowd the wires
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ==============================================================================
# Hand-off
# ==============================================================================

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef  $build_dir/final.spef
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set drc_stream [open $report_dir/6_final_drc.rpt]
set drc_markers [regexp -all -line {^violation type} [read $drc_stream]]
close $drc_stream
stage_report 6_final [list "DRC" $drc_markers]

write_db      $build_dir/6_final.odb
write_def     $build_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/final.v
write_sdc     $build_dir/final.sdc
file copy -force $build_dir/6_final.odb $build_dir/final.odb
