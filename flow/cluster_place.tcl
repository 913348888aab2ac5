# ------------------------------------------------------------------------------
# cluster_place.tcl : scan enable branch along the tile row
# ------------------------------------------------------------------------------

# The tiles' scan_en pins take a net of their own from the port buffer, so
# that repair buffers the run along the row apart from the cluster's own scan
# flops. scan_en is bounded by one period with clock latency ignored, and a
# tile needs about 500 ps of it at SS to reach its farthest scan flop.
set tile_scan_pins [get_pins gen_tile*/scan_en]
if {[llength $tile_scan_pins] != 8} {
  error "found [llength $tile_scan_pins] tile scan_en pins, not 8"
}

# The branch's buffer stands midway along the row, under the pins
set pin_xs {}
foreach pin $tile_scan_pins {
  set box [[[$block findInst [file dirname [get_full_name $pin]]] findITerm scan_en] getBBox]
  lappend pin_xs [ord::dbu_to_microns [$box xMin]]
  set pin_y [ord::dbu_to_microns [$box yMin]]
}
set x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set y [expr {$pin_y - 3.0}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tile_scan_pins -location [list $x $y] \
  -buffer_name tile_scan_enable -net_name tile_scan_enable
puts [format "Tile scan enable branch from %.1f %.1f um" $x $y]
