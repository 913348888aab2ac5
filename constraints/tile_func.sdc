# ------------------------------------------------------------------------------
# tile_func.sdc : cgra_tile constraints, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Grade
# ==============================================================================

# Each speed grade names its core period in ps: 750 for the 1.333 GHz grade,
# 833.3 for the 1.2 GHz grade. The build and each sign-off configuration set
# it in CORE_PERIOD_PS, and every budget below follows from it.
if {![info exists ::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS is not set: give the grade's core period in ps"
}
set core_period $::env(CORE_PERIOD_PS)

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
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
# flop, the port, the channel and one flop. Of the period less the 25 ps of
# setup uncertainty, a fixed 110 ps lies between the tiles and 210 ps inside
# the sending tile; the receiving tile gets the rest, as it also carries the
# hold delay derived below (about 250 ps at SS):
#
#   between     40 (neighbour skew) + 35 (5% OCV on 2 x 350 ps of unshared
#               clock path at SS) + 20 (channel wire) + 15 spare = 110 ps
#   chain out   output delay  = period - 25 - 210        (750: 515 ps)
#   chain in    input delay   = 110 + 210       = 320 ps
#               inside        = period - 25 - 320        (750: 405 ps)
#
# The south ports face the cluster's feeders and write-back. Each keeps
# 308 ps inside the tile, and the cluster gets the rest:
#
#   south       port delay    = period - 25 - 308        (750: 417 ps)
#
# Hold on the west and east inputs is covered inside the receiving tile, as
# the channel has no room for hold buffers. The chain outputs hold their
# value for 25 ps after the mean clock arrival at FF, which each sender's
# clock-to-output gives, so the receiver needs only the rest:
#
#   chain out   minimum output delay = -25 ps
#   chain in    minimum input delay  = -(40 ps neighbour skew + 5% of
#               2 x 200 ps unshared clock path at FF - 25) = -35 ps
#
# South inputs come from the cluster's own registers, whose hold is repaired
# at the cluster, so their minimum is 0.
#
# Each chain ends in a lockup latch that opens on the falling edge, so in
# this mode scan_out launches half a period late. The latch hangs on the
# ungated tree, whose falling edge reaches it about 50 ps after the mean
# rising arrival, so the latch gets 130 ps to its pin, and the channel the
# 95 ps of a chain path's skew, OCV and wire:
#
#   scan_out   period - 25 - period / 2 - 130 (latch to pin)  (750: 220 ps)
#   scan_in    period / 2 + 130 + 95 (channel)                (750: 600 ps)
#
# which leaves period / 2 - 250 ps from scan_in to the first flop of each
# chain (750: 125 ps). For the same reason the neighbour's chain changes
# scan_in no earlier than the falling edge, so its minimum input delay is
# half a period less the neighbour skew and the 5% OCV on the unshared clock
# path at FF:
#
#   scan_in    period / 2 - 40 - 20                           (750: 315 ps)

# Budgets in whole ps
set chain_out_max  [expr {round($core_period - 25 - 210)}]
set chain_in_max   320
set south_max      [expr {round($core_period - 25 - 308)}]
set scan_out_max   [expr {round($core_period / 2.0 - 155)}]
set scan_in_max    [expr {round($core_period / 2.0 + 225)}]
set scan_in_min    [expr {round($core_period / 2.0 - 60)}]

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
set_input_delay  {*}$core_reference -max $chain_in_max  $chain_inputs
set_input_delay  {*}$core_reference -min -35            $chain_inputs
set_output_delay {*}$core_reference -max $chain_out_max $chain_outputs
set_output_delay {*}$core_reference -min -25            $chain_outputs

# South feeders, write-back and reset
set_input_delay  {*}$core_reference -max $south_max $south_inputs
set_input_delay  {*}$core_reference -min 0          $south_inputs
set_output_delay {*}$core_reference -max $south_max $south_outputs
set_output_delay {*}$core_reference -min 0          $south_outputs

# scan_en changes only between test patterns, with the clock quiet, as at
# the cluster, so in this mode it is a static input bounded by one period.
# The cluster keeps 220 ps of that period to bring it along the tile row.
set scan_en_bound [expr {round($core_period - 220)}]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_max_delay $scan_en_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan chains
set_input_delay  {*}$core_reference -max $scan_in_max  [get_ports {scan_in[*]}]
set_input_delay  {*}$core_reference -min $scan_in_min  [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_out_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0   [get_ports {scan_out[*]}]
