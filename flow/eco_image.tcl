# ------------------------------------------------------------------------------
# eco_image.tcl : where an ECO's new cells went
# ------------------------------------------------------------------------------

# Highlights need the GUI, so the script runs again in an offscreen GUI
# session
if {![gui::enabled]} {
  if {![info exists ::env(QT_QPA_PLATFORM)]} {
    set ::env(QT_QPA_PLATFORM) offscreen
  }
  exec openroad -gui -no_init -no_splash [info script] >@ stdout 2>@ stderr
  exit
}

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# ==============================================================================
# What is drawn
# ==============================================================================

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# New cells in one colour; the window is their extent and 10 um around it
set stream [open $::env(IMAGE_ADDED)]
set names [split [string trim [read $stream]] \n]
close $stream
set left 1e30
set bottom 1e30
set right -1e30
set top -1e30
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "added cell $name is not in the layout"
  }
  gui::highlight_inst $name 1
  set box [$inst getBBox]
  set left   [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
  set bottom [expr {min($bottom, [ord::dbu_to_microns [$box yMin]])}]
  set right  [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
  set top    [expr {max($top, [ord::dbu_to_microns [$box yMax]])}]
}
set die [$block getDieArea]
set left   [expr {max($left - 10, [ord::dbu_to_microns [$die xMin]])}]
set bottom [expr {max($bottom - 10, [ord::dbu_to_microns [$die yMin]])}]
set right  [expr {min($right + 10, [ord::dbu_to_microns [$die xMax]])}]
set top    [expr {min($top + 10, [ord::dbu_to_microns [$die yMax]])}]

# ==============================================================================
# Pictures
# ==============================================================================

set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
save_image -area [list 0 0 $die_width $die_height] -width 1000 $::env(IMAGE_FILE)
set pixels [expr {int(1000.0 * ($right - $left) / max($right - $left, $top - $bottom))}]
save_image -area [list $left $bottom $right $top] -width [expr {max($pixels, 300)}] $::env(IMAGE_DETAIL)
exit
