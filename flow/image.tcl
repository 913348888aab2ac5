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
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      if {$x1 <= [$die xMin] || $x2 >= [$die xMax]} {
        if {$x1 <= [$die xMin]} {
          set x2 [expr {$x1 + $depth}]
        } else {
          set x1 [expr {$x2 - $depth}]
        }
        set y1 [expr {($y1 + $y2 - $across) / 2}]
        set y2 [expr {$y1 + $across}]
      } else {
        if {$y1 <= [$die yMin]} {
          set y2 [expr {$y1 + $depth}]
        } else {
          set y1 [expr {$y2 - $depth}]
        }
        set x1 [expr {($x1 + $x2 - $across) / 2}]
        set x2 [expr {$x1 + $across}]
      }
      odb::dbBox_create $bpin [$box getTechLayer] $x1 $y1 $x2 $y2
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
