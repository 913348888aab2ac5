# ------------------------------------------------------------------------------
# load_layout.tcl : final layout with parasitics and constraints for timing
# ------------------------------------------------------------------------------

source flow/platform.tcl

# A block's parasitics are given as pairs of instance path and SPEF file
proc load_layout {corner netlists top spef sdc {macro_libs {}} {block_spefs {}}} {
  foreach lib [concat [dict get $::corner_libs $corner] $::sram_libs $macro_libs] {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  read_spef $spef
  foreach {path block_spef} $block_spefs {
    read_spef -path $path $block_spef
  }

  # Port budgets count from the mean arrival of the built tree
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
