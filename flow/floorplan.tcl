# ------------------------------------------------------------------------------
# floorplan.tcl : outline, rows, macros, taps, grid, pins and scan flops
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/synth.v
set clock_tree_built 0
source flow/load.tcl

# ==============================================================================
# Scan flops
# ==============================================================================

source flow/scan_swap.tcl

# ==============================================================================
# Outline
# ==============================================================================

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

source flow/${level}_outline.tcl
initialize_floorplan -site $site -die_area $die_box -core_area $core_box
source $tracks_file

# ==============================================================================
# Macros
# ==============================================================================

if {[file exists flow/${level}_macros.tcl]} {
  source flow/${level}_macros.tcl
}

# ==============================================================================
# Taps
# ==============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $row_min_width

# ==============================================================================
# Power grid
# ==============================================================================

source flow/${level}_grid.tcl

# ==============================================================================
# Regions
# ==============================================================================

if {[file exists flow/${level}_regions.tcl]} {
  source flow/${level}_regions.tcl
}

# ==============================================================================
# Pins
# ==============================================================================

source flow/${level}_pins.tcl

# ==============================================================================
# Clock structure
# ==============================================================================

if {[file exists flow/${level}_clock.tcl]} {
  source flow/${level}_clock.tcl
}

# ==============================================================================
# Checks and reports
# ==============================================================================

run_hook floorplan_end

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

set outline_report [open $report_dir/1_floorplan.txt w]
puts $outline_report [format "die        %s" $die_box]
puts $outline_report [format "core       %s" $core_box]
puts $outline_report [format "cell_area  %.1f" $cell_area]
puts $outline_report [format "macro_area %.1f" $macro_area]
puts $outline_report [format "scan_flops %d" $scan_swapped]
close $outline_report

write_db $build_dir/1_floorplan.odb
