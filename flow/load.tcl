# ------------------------------------------------------------------------------
# load.tcl : opens a stage with libraries, design and constraints
# ------------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
set sdc_file   $::env(SDC_FILE)
file mkdir $report_dir

source flow/platform.tcl
source flow/$level.tcl

# Hooks name scripts that a make include may add at fixed points
proc run_hook {name} {
  set key HOOK_[string toupper $name]
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    uplevel #0 [list source $::env($key)]
  }
}

# ==============================================================================
# Libraries
# ==============================================================================

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat [dict get $corner_libs $corner] $sram_libs [dict get $macro_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}

# ==============================================================================
# Design
# ==============================================================================

if {[file extension $stage_input] eq ".v"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs $macro_lefs] {
    read_lef $lef
  }
  read_verilog $stage_input
  link_design $design
} else {
  read_db $stage_input
}
set block [ord::get_db_block]

# ==============================================================================
# Constraints and wire values
# ==============================================================================

# Port budgets count from the mean arrival once the tree is built
set ::clock_tree_built $clock_tree_built
read_sdc $sdc_file
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $rc_file
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

run_hook after_load

# ==============================================================================
# Hold repair
# ==============================================================================

# Delay cells are freed for hold repair alone, where one stands for three or
# four small buffers; elsewhere they would serve as slow buffers
proc repair_hold {margin} {
  unset_dont_use $::delay_cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $::delay_cells
}

# ==============================================================================
# Fences
# ==============================================================================

# Parts of a level for its fences: each register and clock gate takes the
# part that part_proc gives its name, and every other cell the part of the
# register nearest to it, counted in nets of fewer than 24 pins, so that
# enables, resets and clocks join no part
proc cells_by_part {part_proc} {
  global block
  set part [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$inst isFixed] && [$master isSequential]} {
      dict set part $inst [$part_proc [$inst getName]]
      lappend queue $inst
    }
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set inst [lindex $queue $head]
    set label [dict get $part $inst]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] >= 24} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {[dict exists $part $next] || [$next isFixed] || [[$next getMaster] getType] ne "CORE"} {
          continue
        }
        dict set part $next $label
        lappend queue $next
      }
    }
  }
  return $part
}

# A fence of one part: a region with its group, holding the part's cells
proc fence_part {part label name box} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  dict for {inst found} $part {
    if {$found eq $label} {
      $group addInst $inst
      incr members
    }
  }
  return $members
}

# ==============================================================================
# Stage figures
# ==============================================================================

# Worst setup at the slow corner, hold at both, cells without taps and fill
proc stage_report {stage {extra {}}} {
  global block report_dir
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set figures [list \
    "WNS"        [format "%.4f ns" [expr {[worst_slack -max -corner slow] / 1000.0}]] \
    "TNS"        [format "%.4f ns" [expr {[total_negative_slack -max -corner slow] / 1000.0}]] \
    "Hold WNS"   [format "%.4f ns" [expr {[worst_slack -min] / 1000.0}]] \
    "Hold TNS"   [format "%.4f ns" [expr {[total_negative_slack -min] / 1000.0}]] \
    "Cells"      $cells \
    "Area"       [format "%.1f um2" $area]]
  set report [open $report_dir/$stage.txt w]
  foreach {name value} [concat $figures $extra] {
    puts $report [format "%-10s %s" $name $value]
    puts [format "%-10s %s" $name $value]
  }
  close $report

  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_limits.txt
}
