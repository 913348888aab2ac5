# ------------------------------------------------------------------------------
# views.tcl : Liberty view of one corner and the LEF abstract
# ------------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set views_dir  $::env(VIEWS_DIR)
set corner     $::env(VIEW_CORNER)
source flow/platform.tcl
source flow/$level.tcl

# One corner a session, since a model written with several loaded takes the
# slow clock-to-output at every corner
set library_corner [dict get {ss slow tt typical ff fast} $corner]
# The cluster reads the tiles' view of the same corner
set corner_macros {}
if {[info exists tile_views]} {
  set corner_macros [list $tile_views/cgra_tile_$corner.lib]
}
foreach lib [concat [dict get $corner_libs $library_corner] $sram_libs $corner_macros] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
