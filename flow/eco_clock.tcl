# ------------------------------------------------------------------------------
# eco_clock.tcl : clock arrival at the ECO's new registers
# ------------------------------------------------------------------------------

# Runs in the sign-off timer at one corner, from the ECO layout's DEF and
# SPEF. Each new register is set against the registers that it talks to:
# those that start its paths and those that end them.

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set corner     $::env(TIMING_CORNER)
set report_dir $build_dir/reports
source flow/platform.tcl
source flow/$level.tcl

foreach lib [concat [dict get $corner_libs $corner] $sram_libs [dict get $macro_libs $corner]] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $macro_lefs] {
  read_lef $lef
}
read_def  $build_dir/final.def
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ==============================================================================
# Arrivals
# ==============================================================================

# Late arrival of the rising edge at a clock pin, in ps
proc clock_arrival {pin} {
  sta::with_output_to_variable report [list report_arrival -digits 3 $pin]
  if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report -> clock early late]} {
    return [list $clock $late]
  }
  return {}
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set new_registers {}
set stream [open $report_dir/eco_registers.tsv]
foreach line [split [string trim [read $stream]] \n] {
  lappend new_registers [lindex [split $line \t] 0]
}
close $stream

set cells_by_name [dict create]
foreach cell [get_cells *] {
  dict set cells_by_name [get_full_name $cell] $cell
}

set out [open $report_dir/eco_clock_$corner.tsv w]
puts $out [join {register clock arrival_ps neighbours earliest_ps latest_ps worst_skew_ps} \t]
foreach name $new_registers {
  set name [string map [list {\[} {[} {\]} {]}] $name]
  if {![dict exists $cells_by_name $name]} {
    error "new register $name is not in the layout"
  }
  set inst [dict get $cells_by_name $name]
  set own [clock_arrival [clock_pin_of $inst]]
  lassign $own clock arrival

  set neighbours [dict create]
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        set cell [get_cells -of_objects $start]
        dict set neighbours [get_full_name $cell] $cell
      }
    }
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      set cell [get_cells -of_objects $end]
      if {[get_full_name $cell] ne [get_full_name $inst] && [clock_pin_of $cell] ne ""} {
        dict set neighbours [get_full_name $cell] $cell
      }
    }
  }

  # Skew counts against neighbours of the same clock only
  set arrivals {}
  foreach cell [dict values $neighbours] {
    set found [clock_arrival [clock_pin_of $cell]]
    if {[llength $found] && [lindex $found 0] eq $clock} {
      lappend arrivals [lindex $found 1]
    }
  }
  if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set skew     [expr {max(abs($arrival - $earliest), abs($arrival - $latest))}]
    puts $out [format "%s\t%s\t%.1f\t%d\t%.1f\t%.1f\t%.1f" $name $clock $arrival [llength $arrivals] $earliest $latest $skew]
  } else {
    puts $out [format "%s\t%s\t%.1f\t0\t-\t-\t-" $name $clock $arrival]
  }
}
close $out
