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

set first_tile [lindex [lsort -dictionary [lmap pin $tile_scan_pins {get_full_name $pin}]] 0]
set first_pin  [[[$block findInst [file dirname $first_tile]] findITerm scan_en] getBBox]
set x [ord::dbu_to_microns [$first_pin xMin]]
set y [expr {[ord::dbu_to_microns [$first_pin yMin]] - 3.0}]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $tile_scan_pins -location [list $x $y] \
  -buffer_name tile_scan_enable -net_name tile_scan_enable
puts [format "Tile scan enable branch from %.1f %.1f um" $x $y]
