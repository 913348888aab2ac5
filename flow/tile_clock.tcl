# ------------------------------------------------------------------------------
# tile_clock.tcl : root clock gate beside the clock pin
# ------------------------------------------------------------------------------

# The tile's root gate is the clock gate on the clock port's own net with the
# largest fanout. It is fixed on the bottom row above the clock pin, so that
# the whole gated tree hangs below it and the idle tile stops at its entry.
set clock_net [[$block findBTerm core_clk] getNet]
set root_gate ""
set root_fanout 0
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
  if {$fanout > $root_fanout} {
    set root_gate $inst
    set root_fanout $fanout
  }
}

set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set bottom_row [lindex [lsort -command {apply {{a b} {
  expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} [$block getRows]] 0]
lassign [$bottom_row getOrigin] row_x row_y
set site_step [[$bottom_row getSite] getWidth]
set gate_x [expr {$row_x + (($pin_x - $row_x) / $site_step) * $site_step}]

$root_gate setOrient [$bottom_row getOrient]
$root_gate setLocation $gate_x $row_y
$root_gate setPlacementStatus FIRM
puts [format "Root clock gate %s (fanout %d) at %.3f %.3f um" [$root_gate getName] $root_fanout \
  [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $row_y]]
