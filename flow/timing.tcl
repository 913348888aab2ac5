# ------------------------------------------------------------------------------
# timing.tcl : stage timing at one corner, as sign-off reads it
# ------------------------------------------------------------------------------

# This runs in the timer that sign-off uses, from the stage's DEF and SPEF,
# with one corner loaded. It also writes each port's worst slack, which
# the final stage compares with the layout tool's own reading of the same
# port paths (scripts/port_gap.py).

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set stage      $::env(STAGE)
set corner     $::env(TIMING_CORNER)
set report_dir $build_dir/reports
source flow/platform.tcl
source flow/$level.tcl

# ==============================================================================
# Design at one corner
# ==============================================================================

foreach lib [concat [dict get $corner_libs $corner] $sram_libs [dict get $macro_libs $corner]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $macro_lefs] {
  read_lef $lef
}
set layout $::env(TIMING_LAYOUT)
read_def  $build_dir/$layout.def
read_spef $build_dir/$layout.spef

# The SDC comes after the parasitics, so that the reference register is the
# one nearest the mean of the extracted tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================================
# Figures
# ==============================================================================

set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set figures [dict create \
  "Setup $corner" [format "%.4f ns" [expr {$setup_worst / 1000.0}]] \
  "Hold $corner"  [format "%.4f ns" [expr {$hold_worst / 1000.0}]]]
if {$corner eq "slow"} {
  dict set figures "WNS" [format "%.4f ns" [expr {$setup_worst / 1000.0}]]
  dict set figures "TNS" [format "%.4f ns" [expr {[total_negative_slack -max] / 1000.0}]]
}

# Each port's worst slack, for the comparison with the layout tool
source flow/port_slack.tcl
write_port_slack $report_dir/${stage}_timer_[dict get {slow max fast min} $corner].tsv \
  [dict get {slow max fast min} $corner]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/${stage}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $report_dir/${stage}_${corner}_hold.txt

# ==============================================================================
# Stage report
# ==============================================================================

# The layout tool's own timing lines give way to these; hold is the worst of
# the corners timed so far
set report_file $report_dir/$stage.txt
set lines [dict create]
set stream [open $report_file]
foreach line [split [string trimright [read $stream]] \n] {
  dict set lines [string trim [string range $line 0 9]] [string trim [string range $line 10 end]]
}
close $stream

set lines [dict merge $lines $figures]
set hold_values {}
foreach name {"Hold slow" "Hold fast"} {
  if {[dict exists $lines $name]} {
    lappend hold_values [lindex [dict get $lines $name] 0]
  }
}
dict set lines "Hold WNS" [format "%.4f ns" [tcl::mathfunc::min {*}$hold_values]]
dict unset lines "Hold TNS"

set stream [open $report_file w]
dict for {name value} $lines {
  puts $stream [format "%-10s %s" $name $value]
  puts [format "%-10s %s" $name $value]
}
close $stream
