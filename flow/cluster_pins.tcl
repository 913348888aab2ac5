# ------------------------------------------------------------------------------
# cluster_pins.tcl : network pins south centre, bus and scan pins south-west
# ------------------------------------------------------------------------------

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set centre    [expr {$die_width / 2}]
set half_span [expr {$network_pin_span / 2}]

proc names_of {patterns} {
  lsort -dictionary -unique [lmap port [get_ports $patterns] {get_name $port}]
}

# Read stream west of the clock, write stream east of it
set_io_pin_constraint -pin_names [names_of {core_clk core_rst_n}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set_io_pin_constraint -pin_names [names_of {net_rd_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $half_span}] [expr {$centre - 1.0}]]
set_io_pin_constraint -pin_names [names_of {net_wr_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$centre + 1.0}] [expr {$centre + $half_span}]]

# AHB-Lite, the interrupt and scan along the south band's west edge
set_io_pin_constraint -pin_names [names_of {ahb_* irq scan_*}] \
  -region [format "left:%.3f-%.3f" [lindex $core_box 1] [expr {$tile_y - $macro_halo}]]

place_pins -hor_layers $edge_pin_layers -ver_layers $south_pin_layers
