# ------------------------------------------------------------------------------
# cluster_tree.tcl : one clock branch for each pair of neighbouring tiles
# ------------------------------------------------------------------------------

# Tiles 2p and 2p+1 take their clock from one buffer placed midway between
# their clock pins, just south of the row, which the tree then drives as one
# branch; neighbours so share all but the last few microns of wire.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cgra_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]

foreach {even odd} $tiles {
  set pins [list [get_pins $even/core_clk] [get_pins $odd/core_clk]]
  set even_pin [[[$block findInst $even] findITerm core_clk] getBBox]
  set odd_pin  [[[$block findInst $odd] findITerm core_clk] getBBox]
  set x [ord::dbu_to_microns [expr {([$even_pin xMin] + [$odd_pin xMin]) / 2}]]
  set y [expr {[ord::dbu_to_microns [$even_pin yMin]] - 3.0}]
  set pair [expr {[lsearch -exact $tiles $even] / 2}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
    -buffer_name tile_clock_pair_$pair -net_name tile_clock_pair_$pair
  puts [format "Tile pair %d clocked from %.1f %.1f um" $pair $x $y]
}
detailed_placement
