# ------------------------------------------------------------------------------
# cluster_func.sdc : cgra_cluster constraints, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Grade
# ==============================================================================

# Each speed grade names its core period in ps: 750 for the 1.333 GHz grade,
# 833.3 for the 1.2 GHz grade. The build and each sign-off configuration set
# it in CORE_PERIOD_PS, and every bound below that names one core period
# follows it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: give the grade's core period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_hclk -period 2500  [get_ports ahb_hclk]
set_clock_uncertainty -setup 25 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk ahb_hclk}]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they get 10% in place of 5%. Their
# setup and hold limits grow by 10% on both sides, since a smaller hold
# limit would help.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late  -cell_check 1.10 $sram_cells

# ==============================================================================
# Core clock ports
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Network read and write streams
set network_inputs  [get_ports {net_rd_valid net_rd_data[*] net_rd_last net_wr_ready}]
set network_outputs [get_ports {net_rd_ready net_wr_valid net_wr_data[*] net_wr_last}]
set_input_delay  {*}$core_reference -max 420 $network_inputs
set_input_delay  {*}$core_reference -min 0   $network_inputs
set_output_delay {*}$core_reference -max 420 $network_outputs
set_output_delay {*}$core_reference -min 0   $network_outputs

# Scan chains 0 to 3 run on core_clk. Their pins sit on the west edge, up
# to 200 um from tile 0's scan_in, and tile 0 keeps half the period less
# 235 ps behind that pin (140 ps at 750 ps), so the outside gets only 100 ps.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core_reference -max 100 $core_scan_inputs
set_input_delay  {*}$core_reference -min 0   $core_scan_inputs
set_output_delay {*}$core_reference -max 300 $core_scan_outputs
set_output_delay {*}$core_reference -min 0   $core_scan_outputs


# ==============================================================================
# AHB-Lite clock ports
# ==============================================================================

set ahb_reference [at_mean_arrival ahb_hclk]

# AHB-Lite slave, interrupt and scan chain 4
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                            ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]
                            ahb_hready scan_in[4]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq scan_out[4]}]
set_input_delay  {*}$ahb_reference -max 1000 $ahb_inputs
set_input_delay  {*}$ahb_reference -min 0    $ahb_inputs
set_output_delay {*}$ahb_reference -max 1000 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0    $ahb_outputs


# ==============================================================================
# Clock-domain crossings
# ==============================================================================

# The clocks are asynchronous. Every crossing passes a two-flop synchronizer
# or is a command queue word qualified by one, so each path between the
# clocks is bounded by one core period instead of being timed edge to edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# The synchronizers take any phase, so hold between the clocks is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]

# ==============================================================================
# Scan enable
# ==============================================================================

# scan_en changes only between test patterns, with the functional clocks
# quiet, and reaches the flops of both clocks and every tile. In this mode it
# is a static input bounded by one core period, so its 11,000 scan flops are
# not held to the port-register skew of the clock tree; shift mode holds it
# at 1.
set scan_en_bound $core_period
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay $scan_en_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# ==============================================================================
# Asynchronous reset
# ==============================================================================

# core_rst_n is asynchronous and reaches only the reset synchronizer, so it
# is bounded by one core period and has no hold check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
