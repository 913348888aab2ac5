# ------------------------------------------------------------------------------
# tile_grid.tcl : tile supply mesh with pins on M6
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# Mesh: only the M6 straps reach the edge, where they become the pins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}] -extend_to_boundary

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
