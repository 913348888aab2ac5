# ------------------------------------------------------------------------------
# cts.tcl : clock tree, SRAM clock taps and timing repair
# ------------------------------------------------------------------------------

set stage_input      $::env(BUILD_DIR)/2_place.odb
set clock_tree_built 0
source flow/load.tcl

# ==============================================================================
# SRAM clock pins off the tree
# ==============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before or after their registers; they are hung on the register tree
# after it is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $inst [$pin getNet]
    $pin disconnect
  }
}

# ==============================================================================
# Clock tree
# ==============================================================================

if {[file exists flow/${level}_tree.tcl]} {
  source flow/${level}_tree.tcl
}
run_hook before_cts
clock_tree_synthesis {*}$cts_args
repair_clock_nets

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# Each SRAM takes its clock one buffer above the leaves of the tree that its
# net became, from the tap nearest to it, so that it is clocked a little
# before the registers that drive it
proc tree_nets {root} {
  set levels [list [list $root]]
  while 1 {
    set next {}
    foreach net [lindex $levels end] {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {![llength $next]} {
      return $levels
    }
    lappend levels $next
  }
}

foreach {inst root} $sram_clocks {
  set levels [tree_nets $root]
  set taps [lindex $levels [expr {max(0, [llength $levels] - 2)}]]
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach net $taps {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lassign [$pin getAvgXY] found x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    set best $root
  }
  [$inst findITerm clk] connect $best
  puts "SRAM [$inst getName] clocked from [$best getName]"
}

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency > $report_dir/3_cts_latency.txt
report_clock_skew    > $report_dir/3_cts_skew.txt

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 3_cts
write_db $build_dir/3_cts.odb
