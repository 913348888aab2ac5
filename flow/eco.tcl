# ------------------------------------------------------------------------------
# eco.tcl : repair of the last violations on the routed design
# ------------------------------------------------------------------------------

# Repairs run on the extracted wires. The repairs and the incremental global
# route take the wires off every net whose pins they change, and the router
# joins those nets again.

# Whether to repair is decided on the detailed route's slack as the sign-off
# timer read it, one corner a session. This session reads every output port
# about 38 ps tighter and would chase the scan outputs, which meet.
proc routed_figure {name} {
  set stream [open $::report_dir/5_route.txt]
  set text [read $stream]
  close $stream
  if {![regexp -line "^$name +(\\S+) ns" $text -> value]} {
    error "no $name in the detailed route's report"
  }
  expr {$value * 1000.0}
}
set eco_setup [routed_figure WNS]
set eco_hold  [routed_figure {Hold WNS}]
puts [format "ECO start: setup %.1f ps, hold %.1f ps at sign-off; here %.1f ps and %.1f ps" \
  $eco_setup $eco_hold [worst_slack -max -corner slow] [worst_slack -min]]

# Hold is mended up to the flow's margin, which flat timing of the cluster
# needs; routing takes a few picoseconds of it
if {$eco_setup < 0 || $eco_hold < $hold_margin} {
  global_route -start_incremental
  if {$eco_setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental

  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "ECO: $unrouted nets without wires go to the router"

  detailed_route \
    -output_drc      $report_dir/6_final_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/6_final_eco.spef
  read_spef  $build_dir/6_final_eco.spef
}
