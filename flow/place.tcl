# ------------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/1_floorplan.odb
set clock_tree_built 0
source flow/load.tcl

# ==============================================================================
# First placement
# ==============================================================================

# Pin-dense cells keep a site clear on each side
foreach {master sites} $placement_padding {
  set_placement_padding -masters [get_lib_cells $master] -left $sites -right $sites
}

# Wire length only: it gives the flop locations for stitching
global_placement -density $place_density -overflow 0.3

# ==============================================================================
# Scan chains
# ==============================================================================

source flow/scan_stitch.tcl

# ==============================================================================
# Fences
# ==============================================================================

# The unit fences set out the first placement only. Arithmetic is dense in
# pins and the FIFOs are not, so fenced units overflowed the vertical layers
# (3,360 gcell edges); freed, the timing-driven placement keeps the order
# and spreads the units among the flops.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ==============================================================================
# Port buffers
# ==============================================================================

# Every switching port meets a buffer before any logic
buffer_ports -inputs -outputs

if {[file exists flow/${level}_place.tcl]} {
  source flow/${level}_place.tcl
}

# ==============================================================================
# Abutting macro nets
# ==============================================================================

# Nets that run pin to pin between hard macros cross a plain channel with no
# rows. A repair buffer on one is legalized far outside the channel and then
# drags the net with it, so these nets are left as they are; the tiles carry
# their own hold margin and drive strength at those pins.
set macro_nets 0
foreach net [$block getNets] {
  set pins [$net getITerms]
  if {[llength $pins] < 2 || [llength [$net getBTerms]]} {
    continue
  }
  set macro_only 1
  foreach pin $pins {
    if {![[[$pin getInst] getMaster] isBlock]} {
      set macro_only 0
      break
    }
  }
  if {$macro_only} {
    $net setDoNotTouch 1
    incr macro_nets
  }
}
puts "Nets between macros left untouched: $macro_nets"

# ==============================================================================
# Timing-driven placement
# ==============================================================================

global_placement -incremental -timing_driven -routability_driven -density $place_density

# ==============================================================================
# Repair and legalization
# ==============================================================================

estimate_parasitics -placement
repair_design
foreach {cell pin} [list $tie_high H $tie_low L] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$pin
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
stage_report 2_place
write_db $build_dir/2_place.odb
write_def $build_dir/placed.def
