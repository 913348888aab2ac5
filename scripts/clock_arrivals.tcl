# ------------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at every register of one level
# ------------------------------------------------------------------------------

sta::set_thread_count 4

source scripts/load_layout.tcl
load_layout $::env(ARRIVAL_CORNER) $::env(ARRIVAL_NETLIST) $::env(ARRIVAL_TOP) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)

# Registers only: macros and clock gates are no sinks of the tree
set out [open $::env(ARRIVAL_OUT) w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  sta::with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    puts $out [join [list CLOCK [get_full_name $pin] $clock $early $late] "\t"]
  }
}
puts $out "END"
close $out
