# ------------------------------------------------------------------------------
# power.tcl : standard-cell and macro power of a window's activity
# ------------------------------------------------------------------------------

sta::set_thread_count 4

source flow/platform.tcl
foreach lib [concat [dict get $corner_libs typical] $sram_libs] {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

read_spef $::env(POWER_SPEF)
foreach {path spef} $::env(POWER_BLOCK_SPEFS) {
  read_spef -path $path $spef
}

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_power -digits 6 > $::env(POWER_OUT)

