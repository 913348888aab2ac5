# ------------------------------------------------------------------------------
# views.tcl : Liberty view of one corner and the LEF abstract
# ------------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set views_dir  $::env(VIEWS_DIR)
set corner     $::env(VIEW_CORNER)
source flow/platform.tcl
source flow/$level.tcl

# One corner a session, since a model written with several loaded takes the
# slow clock-to-output at every corner
set library_corner [dict get {ss slow tt typical ff fast} $corner]
# The cluster reads the tiles' view of the same corner
set corner_macros {}
if {[info exists tile_views]} {
  set corner_macros [list $tile_views/cgra_tile_$corner.lib]
}
foreach lib [concat [dict get $corner_libs $library_corner] $sram_libs $corner_macros] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set view_file $views_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view_file

# ==============================================================================
# Static inputs
# ==============================================================================

# scan_en is bounded by the constraints' scan_en_bound with clock latency
# ignored, but the model's setup arc credits the block's own clock insertion
# (about 200 ps at SS), so a top would read it that much too early. The arc
# is raised to the block's real delay to its farthest scan flop plus that
# flop's setup.
proc static_input_delay {port edge} {
  set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] 0]
  return [expr {[get_property $path arrival] + $::scan_en_bound - [get_property $path required]}]
}

proc raise_setup_arcs {text port offsets} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    error "no pin $port in the view"
  }
  set depth 0
  for {set end $start} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set group [string range $text $start $end]
  set setup [string first "timing_type : setup_rising;" $group]
  if {$setup < 0} {
    error "no setup arc on $port"
  }
  set head [string range $group 0 $setup-1]
  set tail [string range $group $setup end]
  foreach {table offset} $offsets {
    set at [string first "$table\(" $tail]
    set open [string first "values(" $tail $at]
    set close [string first ");" $tail $open]
    set values [string range $tail $open+7 $close-1]
    set raised [regsub -all {[-0-9.]+} $values "\[format %.2f \[expr {&+$offset}\]\]"]
    set tail [string replace $tail $open+7 $close-1 [subst -novariables -nobackslashes $raised]]
  }
  return [string replace $text $start $end "$head$tail"]
}

proc first_value {text port table} {
  set start [string first "pin(\"$port\") \{" $text]
  set setup [string first "timing_type : setup_rising;" $text $start]
  set open [string first "values(" $text [string first "$table\(" $text $setup]]
  regexp {[-0-9.]+} [string range $text $open+7 end] value
  return $value
}

set channel [open $view_file]
set view_text [read $channel]
close $channel
set offsets {}
foreach {table edge} {rise_constraint rise fall_constraint fall} {
  set offset [expr {[static_input_delay scan_en $edge] - [first_value $view_text scan_en $table]}]
  lappend offsets $table $offset
  puts [format "scan_en %s setup arc raised by %.1f ps" $edge $offset]
}
set view_text [raise_setup_arcs $view_text scan_en $offsets]
set channel [open $view_file w]
puts -nonewline $channel $view_text
close $channel

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
