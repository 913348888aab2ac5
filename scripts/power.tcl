# ------------------------------------------------------------------------------
# power.tcl : standard-cell and macro power of a window's activity
# ------------------------------------------------------------------------------

sta::set_thread_count 4

source flow/platform.tcl
foreach lib [concat [dict get $corner_libs $::env(POWER_CORNER)] $sram_libs] {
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

# ==============================================================================
# Power by instance
# ==============================================================================

# Standard cells only: the SRAMs are left out of the ratio
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && ![string match fakeram* [get_property $cell ref_name]]} {
    lappend leaves $cell
  }
}
report_power -instances $leaves -digits 6 > $::env(POWER_OUT).instances

# ==============================================================================
# Clocked registers
# ==============================================================================

# A register whose clock pin toggled in the window counts as clocked
set out [open $::env(POWER_OUT).clocks w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set activity [get_property $pin activity]
  puts $out [join [list CLOCK [get_full_name $pin] [lindex $activity 0]] "\t"]
}
puts $out "END"
close $out
