# ------------------------------------------------------------------------------
# cluster_grid.tcl : cluster supply mesh up to M7, joined to tiles and SRAMs
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core mesh
# ==============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 \
  -pitch [expr {$strap_pitch / 2}] -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -spacing 0.128 \
  -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}] -extend_to_boundary

# V6 cuts from the default arrays stand too close for the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

# ==============================================================================
# SRAMs
# ==============================================================================

# Their supply pins run across them on M4: M5 straps over each macro take
# them up to the mesh
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram_256x128} \
  -voltage_domains CORE -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ==============================================================================
# Tiles
# ==============================================================================

# The tiles' supply pins are their M6 straps, met by the M7 straps above
define_pdn_grid -name tile -macro -cells cgra_tile -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch [list $m7_cut_pitch $m7_cut_pitch]

pdngen
