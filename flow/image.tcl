# ------------------------------------------------------------------------------
# image.tcl : placement picture of a finished layout
# ------------------------------------------------------------------------------

# Outside the GUI, save_image takes a single display option and no
# highlights, so the script runs again in an offscreen GUI session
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
set die [$block getDieArea]

# ==============================================================================
# What is drawn
# ==============================================================================

# Placement only: no wires, supply straps, fill or taps. Signal nets stay
# visible because pins are drawn with their nets.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# Hard tiles in one colour, SRAMs in another
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    gui::highlight_inst [$inst getName] 2
  } else {
    gui::highlight_inst [$inst getName] 0
  }
}

# ==============================================================================
# Pins
# ==============================================================================

# Pin shapes are a few tens of nanometres, below one pixel. Each gets a copy
# of about two pixels across that reaches 1.5% of the die into the core, in
# this session only, so that the pins show on their edges.
set longest [expr {max([$die dx], [$die dy])}]
set depth [expr {$longest * 3 / 200}]
set across [expr {$longest / 1000}]
array set die_low  [list x [$die xMin] y [$die yMin]]
array set die_high [list x [$die xMax] y [$die yMax]]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      array set low  [list x [$box xMin] y [$box yMin]]
      array set high [list x [$box xMax] y [$box yMax]]

      # West and east pins reach in along x, south and north pins along y
      if {$low(x) <= $die_low(x) || $high(x) >= $die_high(x)} {
        set inward x
        set along  y
      } else {
        set inward y
        set along  x
      }

      if {$low($inward) <= $die_low($inward)} {
        set high($inward) [expr {$low($inward) + $depth}]
      } else {
        set low($inward) [expr {$high($inward) - $depth}]
      }
      set low($along)  [expr {($low($along) + $high($along) - $across) / 2}]
      set high($along) [expr {$low($along) + $across}]
      odb::dbBox_create $bpin [$box getTechLayer] $low(x) $low(y) $high(x) $high(y)
    }
  }
}

# ==============================================================================
# Picture
# ==============================================================================

# About 1,000 pixels along the longer side
set width_um  [ord::dbu_to_microns [$die dx]]
set height_um [ord::dbu_to_microns [$die dy]]
set pixels [expr {int(1000.0 * $width_um / max($width_um, $height_um))}]
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                       [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $pixels $::env(IMAGE_FILE)
exit
