# ------------------------------------------------------------------------------
# view_sdc.tcl : one mode's constraints resolved on the final layout
# ------------------------------------------------------------------------------

# The mode's SDC places its port delays at the mean clock arrival with the
# sign-off command's SDC procedures, which an integrator lacks. Written out
# after the layout is read, they name the reference register itself.

source scripts/load_layout.tcl
load_layout slow $::env(VIEW_NETLIST) $::env(VIEW_TOP) $::env(VIEW_SPEF) $::env(VIEW_MODE_SDC) $::env(VIEW_MACRO_LIBS)

set scratch $::env(VIEW_OUT).body
write_sdc -no_timestamp -digits 4 $scratch
set channel [open $scratch]
set body [read $channel]
close $channel
file delete $scratch

set name [file tail $::env(VIEW_OUT)]
set channel [open $::env(VIEW_OUT) w]
puts $channel "# [string repeat - 78]"
puts $channel "# $name : [file rootname [file tail $::env(VIEW_MODE_SDC)]] constraints on the final layout"
puts $channel "# [string repeat - 78]"
puts $channel "# Written by scripts/view_sdc.tcl from [file tail $::env(VIEW_MODE_SDC)]"
puts -nonewline $channel $body
close $channel
