# ------------------------------------------------------------------------------
# cluster_pins.tcl : network pins south, bus and scan pins west
# ------------------------------------------------------------------------------

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# The network pins stand in the write-back channel nearest the die's
# centre, between two SRAM slices: pins under a bank routed out over it on
# M6 and overflowed there
set banks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend banks [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set banks [lsort -real -index 0 $banks]
set centre    [expr {$die_width / 2}]
set best_gap  1e9
foreach left_bank [lrange $banks 0 end-1] right_bank [lrange $banks 1 end] {
  set gap_left  [lindex $left_bank 1]
  set gap_right [lindex $right_bank 0]
  set middle    [expr {($gap_left + $gap_right) / 2}]
  if {$gap_right - $gap_left > $network_pin_span / 2 && abs($middle - $die_width / 2) < $best_gap} {
    set best_gap  [expr {abs($middle - $die_width / 2)}]
    set centre    $middle
    set half_span [expr {min($network_pin_span, $gap_right - $gap_left - 2 * $macro_halo) / 2}]
  }
}
if {$best_gap > 1e8} {
  error "no write-back channel wide enough for the network pins"
}

proc names_of {patterns} {
  lsort -dictionary -unique [lmap port [get_ports $patterns] {get_name $port}]
}

# Read stream west of the clock, write stream east of it. The scan enable
# stands with the clock and reset, since it reaches every tile of the row,
# and from the middle of the row the farthest tile is half a row away.
set_io_pin_constraint -pin_names [names_of {core_clk core_rst_n scan_en}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.5}] [expr {$centre + 1.5}]]
set_io_pin_constraint -pin_names [names_of {net_rd_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $half_span}] [expr {$centre - 1.5}]]
set_io_pin_constraint -pin_names [names_of {net_wr_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre + 1.5}] [expr {$centre + $half_span}]]

# AHB-Lite, the interrupt and the scan chains along the west edge, beside
# the band that holds the bus logic and tile 0's chain and scan inputs
set_io_pin_constraint -pin_names [names_of {ahb_* irq scan_in* scan_out*}] \
  -region [format "left:%.3f-%.3f" [lindex $core_box 1] [lindex $core_box 3]]

place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers
