# ------------------------------------------------------------------------------
# clock_arrivals.tcl : clock arrival at every register of one level
# ------------------------------------------------------------------------------

sta::set_thread_count 4

source flow/platform.tcl
foreach lib [concat [dict get $corner_libs $::env(ARRIVAL_CORNER)] $sram_libs] {
  read_liberty $lib
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design $::env(ARRIVAL_TOP)
read_spef $::env(ARRIVAL_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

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
