# ------------------------------------------------------------------------------
# power.tcl : standard-cell and macro power of a window's activity
# ------------------------------------------------------------------------------

sta::set_thread_count 4

source scripts/load_layout.tcl
load_layout $::env(POWER_CORNER) $::env(POWER_NETLISTS) $::env(POWER_TOP) $::env(POWER_SPEF) $::env(POWER_SDC) {} \
  $::env(POWER_BLOCK_SPEFS)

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
