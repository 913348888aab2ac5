# ------------------------------------------------------------------------------
# tile_shift.sdc : cgra_tile constraints, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==============================================================================
# Mode
# ==============================================================================

# Hold scan_en high so that only the shift paths are timed in this mode
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# The cluster's buffers take at most 320 ps at their inputs. Each output is
# held to 160 ps at its pin, so that the wire the cluster adds there cannot
# reach that, even where the port's register stands far from the pin.
set_max_transition 160 [all_outputs]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ==============================================================================
# Port budgets
# ==============================================================================

# Every port gets 20% of the 10 ns shift period outside the tile. The
# minimum delays are those of the functional mode, since skew and OCV do
# not change with the period.

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set west_east_inputs [get_ports {west_psum_valid west_psum_data[*] west_psum_flags[*]
                                 west_cfg_valid west_cfg_data[*]
                                 west_token_valid west_token_tag[*]
                                 east_psum_credit}]
set chain_outputs [get_ports {east_psum_valid east_psum_data[*] east_psum_flags[*]
                              east_cfg_valid east_cfg_data[*]
                              east_token_valid east_token_tag[*]
                              west_psum_credit}]
set south_inputs [get_ports {core_rst_n
                             feed_a_valid feed_a_data[*] feed_b_valid feed_b_data[*]
                             result_credit}]

# Inputs
set_input_delay  {*}$core_reference -max 2000 $west_east_inputs
set_input_delay  {*}$core_reference -min -35  $west_east_inputs
set_input_delay  {*}$core_reference -max 2000 $south_inputs
set_input_delay  {*}$core_reference -min 0    $south_inputs

# The neighbour's lockup latch opens on the falling edge, so scan_in changes
# half a period after the rising edge, less the neighbour skew (40 ps) and
# the 5% OCV on the unshared clock path (20 ps), and settles within the
# latch's delay (100 ps) and the channel:
#
#   minimum   5000 - 40 - 20      = 4940 -> 4900 ps
#   maximum   5000 + 100 + 40 + 20 = 5160 -> 5200 ps
set_input_delay  {*}$core_reference -max 5200 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 4900 [get_ports {scan_in[*]}]

# Outputs
set_output_delay {*}$core_reference -max 2000 [all_outputs]
set_output_delay {*}$core_reference -min 0    [all_outputs]
set_output_delay {*}$core_reference -min -25  $chain_outputs
