# ------------------------------------------------------------------------------
# synth.tcl : gatesyn script for one level
# ------------------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set out_dir   $env(SYNTH_DIR)
set netlist   $env(SYNTH_NETLIST)

set_thread_count $env(SYNTH_THREADS)

# ==============================================================================
# Libraries
# ==============================================================================

# Cell Liberty first (LVT before SLVT), macros last, since the first file sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef $env(SYNTH_CELL_LEFS)

set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high $env(SYNTH_TIE_HIGH) -low $env(SYNTH_TIE_LOW) -per_port

flow_source $env(SYNTH_RC_FILE)

# ==============================================================================
# Sources and design rules
# ==============================================================================

set blackboxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
  set blackboxes $env(SYNTH_BLACKBOX)
}
set rtl_options [list -top $top -no_translate_off]
foreach box $blackboxes {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)

# Registers keep their source names and polarity for the RTL proof at sign-off
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# ==============================================================================
# Constraints
# ==============================================================================

set clock_tree_built 0
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ==============================================================================
# Build
# ==============================================================================

file mkdir $out_dir
synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ==============================================================================
# Results
# ==============================================================================

report_results
report_results               > $out_dir/synth_results.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_cell_usage -flat      > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_self_check            > $out_dir/synth_self_check.txt
write_register_record -flat $out_dir/synth_registers.tsv

write_netlist -flat $netlist
