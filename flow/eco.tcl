# ------------------------------------------------------------------------------
# eco.tcl : repair of the last violations on the routed design
# ------------------------------------------------------------------------------

# Repairs run on the extracted wires. Only nets whose cells were added,
# resized or moved lose their wires, and the router joins them again.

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
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$eco_setup < 0} {
    repair_timing -setup -setup_margin 0
  }
  repair_hold $hold_margin
  claim_fenced_cells
  detailed_placement
  global_route -end_incremental

  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "ECO: $touched nets to route again"

  detailed_route \
    -output_drc      $report_dir/6_final_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose         1
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $build_dir/6_final_eco.spef
  read_spef  $build_dir/6_final_eco.spef
}
