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

# ==============================================================================
# SRAM clock taps
# ==============================================================================

# Each SRAM takes its clock through a buffer of its own from one level above
# the leaves of the tree, so that it is clocked with or a little before the
# registers that drive it and its hold needs few buffers
proc driving_register {net} {
  for {set step 0} {$step < 4 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return $driver
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Nets reached from a root through clock buffers alone, level by level: a
# tap must lie among them, or the SRAM would move behind a clock gate that
# its clock never had
proc buffer_tree {root} {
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

proc nearest_net {nets inst} {
  set box [$inst getBBox]
  set best ""
  set best_distance 1e30
  foreach net $nets {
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
  return $best
}

proc tap_driver_location {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lassign [$pin getAvgXY] found x y
      return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clocks_done  {}
foreach {inst root} $sram_clocks {
  set leaves [dict create]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "clk" || [$pin getNet] eq "NULL"} {
      continue
    }
    set register [driving_register [$pin getNet]]
    if {$register ne ""} {
      dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
  }

  # The registers' own leaf, where it hangs on the SRAM's clock unchanged,
  # else the nearest net of that clock's tree that drives buffers only, as
  # an SRAM on a leaf slows the edges at that leaf's registers
  set levels [buffer_tree $root]
  set allowed [concat {*}$levels]
  set inner {}
  foreach net $allowed {
    set buffers_only 1
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && ![string match BUF* [[[$pin getInst] getMaster] getName]]} {
        set buffers_only 0
      }
    }
    if {$buffers_only} {
      lappend inner $net
    }
  }
  set tap ""
  foreach {leaf_name count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    set leaf [$block findNet $leaf_name]
    if {$leaf ni $allowed} {
      continue
    }
    set tap $leaf
    foreach pin [$leaf getITerms] {
      set buffer [$pin getInst]
      if {[$pin isOutputSignal] && [string match BUF* [[$buffer getMaster] getName]]} {
        set tap [[$buffer findITerm A] getNet]
      }
    }
    break
  }
  if {$tap eq ""} {
    set tap [nearest_net $inner $inst]
  }
  if {$tap eq ""} {
    set tap $root
  }
  [$inst findITerm clk] connect $tap

  # A buffer of its own beside the tap's driver carries the SRAM's 25 fF and
  # its wire, which on the tap net itself held back every register below it
  # (the network port registers by 36 ps against the mean)
  set driver_location [tap_driver_location $tap]
  set sram_index [llength $sram_clocks_done]
  lappend sram_clocks_done [$inst getName]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list [get_pins [$inst getName]/clk]] \
    -location $driver_location -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index
  puts "SRAM [$inst getName] clocked from [$tap getName] through sram_clock_$sram_index"
}
detailed_placement
repair_clock_nets

# ==============================================================================
# Scan chains
# ==============================================================================

source flow/scan_order.tcl

# ==============================================================================
# Timing repair
# ==============================================================================

# Port budgets now count from the mean arrival at the port registers
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
run_hook before_repair
report_clock_latency > $report_dir/3_cts_latency.txt
report_clock_skew    > $report_dir/3_cts_skew.txt

repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_report 3_cts
write_db $build_dir/3_cts.odb
