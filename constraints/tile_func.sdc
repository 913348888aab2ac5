# ------------------------------------------------------------------------------
# tile_func.sdc : cgra_tile constraints, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ==============================================================================
# Drivers and loads
# ==============================================================================

# Every set_driving_cell stands on a line of its own, because the tile's
# timing views are written from a copy of this file without them.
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

# Every port is registered inside the tile, so a tile-crossing path is one
# flop, the port, the wiring and one flop. A chain output gets 248 ps of the
# period inside the tile, a chain input 160 ps more, because it also carries
# the hold delay derived below (about 250 ps at SS):
#
#   chain out  833.3 - 25 (setup uncertainty) - 560 = 248 ps
#   chain in   833.3 - 25 - 400                     = 408 ps
#   between    833.3 - 25 - 248 - 408               = 152 ps
#
# The 152 ps between two tiles cover the neighbour skew (40 ps), the 5% OCV
# on the unshared clock path at SS (5% of 2 x 350 ps = 35 ps) and the wire
# across the channel, with about 75 ps to spare. The south ports face the
# cluster's feeders and write-back with 500 ps both ways.
#
# Hold on the west and east inputs is covered inside the receiving tile, as
# the channel has no room for hold buffers. Their minimum input delay is
#
#   -(40 ps neighbour skew + 5% of 2 x 200 ps unshared clock path at FF)
#   = -60 ps
#
# with no credit taken for the sender's clock-to-output. The outputs then
# need no hold margin of their own (minimum output delay 0), and the tile's
# Liberty shows the same 60 ps that flat timing of the row needs. South
# inputs come from the cluster's own registers, whose hold is repaired at
# the cluster, so their minimum is 0.
#
# Each chain ends in a lockup latch that opens on the falling edge, so in
# this mode scan_out launches half a period late:
#
#   scan_out   833.3 - 25 - 416.7 - 100 (latch to pin) = 291.6 -> 290 ps
#   scan_in    416.7 + 100 + 40 (skew) + 20 (wire)     = 576.7 -> 580 ps
#
# which leaves 228 ps from scan_in to the first flop of each chain. For the
# same reason the neighbour's chain changes scan_in no earlier than the
# falling edge, so its minimum input delay is half a period less the
# neighbour skew and the 5% OCV on the unshared clock path at FF:
#
#   scan_in    416.7 - 40 - 20 = 356.7 -> 350 ps

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set chain_inputs [get_ports {west_psum_valid west_psum_data[*] west_psum_flags[*]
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
set south_outputs [get_ports {feed_a_credit feed_b_credit
                              result_valid result_data[*] result_flags[*]}]

# West and east chain
set_input_delay  {*}$core_reference -max 400 $chain_inputs
set_input_delay  {*}$core_reference -min -60 $chain_inputs
set_output_delay {*}$core_reference -max 560 $chain_outputs
set_output_delay {*}$core_reference -min 0   $chain_outputs

# South feeders, write-back and reset
set_input_delay  {*}$core_reference -max 500 $south_inputs
set_input_delay  {*}$core_reference -min 0   $south_inputs
set_output_delay {*}$core_reference -max 500 $south_outputs
set_output_delay {*}$core_reference -min 0   $south_outputs

# scan_en changes only between test patterns, with the clock quiet, as at
# the cluster, so in this mode it is a static input bounded by one period
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay 833.3 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan chains
set_input_delay  {*}$core_reference -max 580 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min 350 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 290 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]
